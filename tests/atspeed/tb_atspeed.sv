`timescale 1ns/1ps

module tb_atspeed;

    localparam real CORE_PERIOD = 9.091;
    localparam real OUT_PERIOD = 10.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam real REG_PERIOD = 40.0;
    localparam real SETTLE = 200.0;
    localparam integer CORE_BITS = 28;
    localparam integer OUT_BITS = 8;
    localparam integer REG_BITS = 8;
    localparam integer SHIFTS = 28;
    localparam integer PATTERNS = 16;

    reg core_clk = 1'b0;
    reg out_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg core_rst_n = 1'b0;
    reg out_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg [6:0] core_idle = 7'd0;
    reg [1:0] out_idle = 2'd0;
    reg watch_reg = 1'b1;

    wire [6:0] core_gclk;
    wire [1:0] out_gclk;
    wire rclk;
    wire core_rst_n_s;
    wire out_rst_n_s;
    wire reg_rst_n_s;

    integer errors = 0;
    integer checked_pulses = 0;

    initial begin
        #1.3;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #3.7;
        forever #(OUT_PERIOD / 2.0) out_clk = ~out_clk;
    end

    initial begin
        #11.0;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // clock structure as in the top
    pnc_occ #(.BRANCHES(7), .FREE(6)) u_occ_core (
        .fclk(core_clk), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
        .rst_in_n(core_rst_n), .idle_en(core_idle), .gclk(core_gclk)
    );

    pnc_occ #(.BRANCHES(2), .FREE(1)) u_occ_out (
        .fclk(out_clk), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
        .rst_in_n(out_rst_n), .idle_en(out_idle), .gclk(out_gclk)
    );

    pnc_clock_mux u_reg_clk_mux (.a0(reg_clk), .a1(scan_clk), .sel(test_mode), .y(rclk));

    pnc_reset_sync u_core_rst_sync (.clk(core_gclk[6]), .rst_in_n(core_rst_n), .test_mode(test_mode), .rst_out_n(core_rst_n_s));
    pnc_reset_sync u_out_rst_sync (.clk(out_gclk[1]), .rst_in_n(out_rst_n), .test_mode(test_mode), .rst_out_n(out_rst_n_s));
    pnc_reset_sync u_reg_rst_sync (.clk(rclk), .rst_in_n(reg_rst_n), .test_mode(test_mode), .rst_out_n(reg_rst_n_s));

    // pulse widths and edge counts on every branch clock
    clock_watch u_watch_core0 (.clk(core_gclk[0]), .active(1'b1));
    clock_watch u_watch_core1 (.clk(core_gclk[1]), .active(1'b1));
    clock_watch u_watch_core2 (.clk(core_gclk[2]), .active(1'b1));
    clock_watch u_watch_core3 (.clk(core_gclk[3]), .active(1'b1));
    clock_watch u_watch_core4 (.clk(core_gclk[4]), .active(1'b1));
    clock_watch u_watch_core5 (.clk(core_gclk[5]), .active(1'b1));
    clock_watch u_watch_core6 (.clk(core_gclk[6]), .active(1'b1));
    clock_watch u_watch_out0 (.clk(out_gclk[0]), .active(1'b1));
    clock_watch u_watch_out1 (.clk(out_gclk[1]), .active(1'b1));
    clock_watch u_watch_reg (.clk(rclk), .active(watch_reg));

    // scan flops of each domain, one chain a domain
    // Each branch holds four bits, and its next state mixes in a neighbour
    // branch, so launch and capture cross the branch gates.
    reg [CORE_BITS-1:0] core_q;
    reg [OUT_BITS-1:0] out_q;
    reg [REG_BITS-1:0] reg_q;
    reg core_si = 1'b0;
    reg out_si = 1'b0;
    reg reg_si = 1'b0;

    function automatic [CORE_BITS-1:0] core_next(input [CORE_BITS-1:0] state);
        integer b;
        reg [3:0] own;
        reg [3:0] other;
        for (b = 0; b < 7; b = b + 1) begin
            own = state[4 * b +: 4];
            other = state[4 * ((b + 1) % 7) +: 4];
            core_next[4 * b +: 4] = {own[2:0], own[3]} ^ other ^ b[3:0];
        end
    endfunction

    function automatic [OUT_BITS-1:0] out_next(input [OUT_BITS-1:0] state);
        out_next = {state[6:4], state[7] ^ state[0], state[2:0], state[3] ^ state[4]} ^ 8'h5A;
    endfunction

    function automatic [REG_BITS-1:0] reg_next(input [REG_BITS-1:0] state);
        reg_next = state * 8'd5 + 8'd3;
    endfunction

    wire [CORE_BITS-1:0] core_d = core_next(core_q);
    wire [OUT_BITS-1:0] out_d = out_next(out_q);
    wire [REG_BITS-1:0] reg_d = reg_next(reg_q);

    genvar b;
    generate
        for (b = 0; b < 7; b = b + 1) begin : g_core
            wire shift_in;
            if (b == 0) begin : g_first
                assign shift_in = core_si;
            end else begin : g_next
                assign shift_in = core_q[4 * b - 1];
            end
            always @(posedge core_gclk[b]) begin
                core_q[4 * b +: 4] <= scan_en ? {core_q[4 * b +: 3], shift_in} : core_d[4 * b +: 4];
            end
        end
    endgenerate

    always @(posedge out_gclk[0]) out_q[3:0] <= scan_en ? {out_q[2:0], out_si} : out_d[3:0];
    always @(posedge out_gclk[1]) out_q[7:4] <= scan_en ? {out_q[6:4], out_q[3]} : out_d[7:4];
    always @(posedge rclk) reg_q <= scan_en ? {reg_q[6:0], reg_si} : reg_d;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("ERROR %0.3f ns: %s", $realtime, what);
    endtask

    task automatic clear_counts();
        u_watch_core0.rises = 0;
        u_watch_core1.rises = 0;
        u_watch_core2.rises = 0;
        u_watch_core3.rises = 0;
        u_watch_core4.rises = 0;
        u_watch_core5.rises = 0;
        u_watch_core6.rises = 0;
        u_watch_out0.rises = 0;
        u_watch_out1.rises = 0;
        u_watch_reg.rises = 0;
    endtask

    task automatic expect_rises(input string name, input integer got, input integer expected);
        checked_pulses = checked_pulses + got;
        if (got != expected) fail($sformatf("%s had %0d rising edges, expected %0d", name, got, expected));
    endtask

    task automatic expect_all(input string phase, input integer core, input integer out, input integer regs);
        expect_rises({phase, " core branch 0"}, u_watch_core0.rises, core);
        expect_rises({phase, " core branch 1"}, u_watch_core1.rises, core);
        expect_rises({phase, " core branch 2"}, u_watch_core2.rises, core);
        expect_rises({phase, " core branch 3"}, u_watch_core3.rises, core);
        expect_rises({phase, " core branch 4"}, u_watch_core4.rises, core);
        expect_rises({phase, " core branch 5"}, u_watch_core5.rises, core);
        expect_rises({phase, " core branch 6"}, u_watch_core6.rises, core);
        expect_rises({phase, " out branch 0"}, u_watch_out0.rises, out);
        expect_rises({phase, " out branch 1"}, u_watch_out1.rises, out);
        expect_rises({phase, " register clock"}, u_watch_reg.rises, regs);
    endtask

    task automatic expect_period(input string name, input realtime first, input realtime second, input real period);
        if (second - first < period - 0.01 || second - first > period + 0.01) begin
            fail($sformatf("%s launch to capture %0.3f ns, expected %0.3f", name, second - first, period));
        end
    endtask

    // func mode: each gated branch runs only while requested
    task automatic func_check(input [6:0] core_pattern, input [1:0] out_pattern);
        integer i;
        core_idle = core_pattern;
        out_idle = out_pattern;
        repeat (6) @(posedge core_clk);
        @(negedge core_clk);
        clear_counts();
        repeat (40) @(negedge core_clk);
        expect_rises("func core branch 0", u_watch_core0.rises, core_pattern[0] ? 40 : 0);
        expect_rises("func core branch 1", u_watch_core1.rises, core_pattern[1] ? 40 : 0);
        expect_rises("func core branch 2", u_watch_core2.rises, core_pattern[2] ? 40 : 0);
        expect_rises("func core branch 3", u_watch_core3.rises, core_pattern[3] ? 40 : 0);
        expect_rises("func core branch 4", u_watch_core4.rises, core_pattern[4] ? 40 : 0);
        expect_rises("func core branch 5", u_watch_core5.rises, core_pattern[5] ? 40 : 0);
        expect_rises("func core branch 6", u_watch_core6.rises, 40);
        i = u_watch_out1.rises;
        if (i < 36 || i > 37) fail($sformatf("func out branch 1 had %0d rising edges", i));
        i = u_watch_out0.rises;
        if (out_pattern[0] ? (i < 36 || i > 37) : i != 0) fail($sformatf("func out branch 0 had %0d rising edges", i));
    endtask

    reg [CORE_BITS-1:0] core_load;
    reg [OUT_BITS-1:0] out_load;
    reg [REG_BITS-1:0] reg_load;
    reg [CORE_BITS-1:0] core_expect;
    reg [OUT_BITS-1:0] out_expect;
    reg [REG_BITS-1:0] reg_expect;
    reg [CORE_BITS-1:0] core_unload;
    reg [OUT_BITS-1:0] out_unload;
    reg [REG_BITS-1:0] reg_unload;

    // one load and unload through all chains
    task automatic shift_chains();
        integer k;
        for (k = 0; k < SHIFTS; k = k + 1) begin
            core_si = core_load[SHIFTS - 1 - k];
            out_si = k >= SHIFTS - OUT_BITS ? out_load[SHIFTS - 1 - k] : 1'b0;
            reg_si = k >= SHIFTS - REG_BITS ? reg_load[SHIFTS - 1 - k] : 1'b0;
            #(SCAN_PERIOD / 4.0);
            core_unload[CORE_BITS - 1 - k] = core_q[CORE_BITS - 1];
            if (k < OUT_BITS) out_unload[OUT_BITS - 1 - k] = out_q[OUT_BITS - 1];
            if (k < REG_BITS) reg_unload[REG_BITS - 1 - k] = reg_q[REG_BITS - 1];
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 4.0);
        end
    endtask

    initial begin : main
        integer p;
        integer seed;
        real fall_offset;
        real rise_offset;

        seed = 7;
        if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
        void'($urandom(seed));

        // func mode after reset
        #50;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (core_rst_n_s && out_rst_n_s && reg_rst_n_s);
        func_check(7'b0000101, 2'b01);
        func_check(7'b0111010, 2'b00);
        func_check(7'b0000000, 2'b01);
        func_check(7'b0111111, 2'b01);

        // test mode is entered under reset, with scan_en high
        watch_reg = 1'b0;
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        scan_en = 1'b1;
        #20;
        test_mode = 1'b1;
        #100;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #(SETTLE);
        watch_reg = 1'b1;

        for (p = 0; p <= PATTERNS; p = p + 1) begin
            core_load = {$urandom, $urandom};
            out_load = $urandom;
            reg_load = $urandom;

            // shift
            clear_counts();
            shift_chains();
            expect_all($sformatf("shift %0d", p), SHIFTS, SHIFTS, SHIFTS);
            if (p > 0) begin
                if (core_unload !== core_expect) fail($sformatf("core chain unloaded %h, expected %h", core_unload, core_expect));
                if (out_unload !== out_expect) fail($sformatf("out chain unloaded %h, expected %h", out_unload, out_expect));
                if (reg_unload !== reg_expect) fail($sformatf("register chain unloaded %h, expected %h", reg_unload, reg_expect));
            end
            if (core_q !== core_load || out_q !== out_load || reg_q !== reg_load) fail("chains did not load");
            if (p == PATTERNS) break;

            // capture, with scan_en moving at a different phase of core_clk every time
            // Pattern 0 moves it exactly on a core_clk edge, pattern 1 just after one.
            fall_offset = p == 0 ? 0.0 : p == 1 ? 0.02 : (p * 0.613) - CORE_PERIOD * $floor(p * 0.613 / CORE_PERIOD);
            rise_offset = p == 0 ? 0.0 : p == 1 ? 0.3 : (p * 1.37 + 0.05) - CORE_PERIOD * $floor((p * 1.37 + 0.05) / CORE_PERIOD);
            clear_counts();
            #($urandom_range(0, 40));
            @(posedge core_clk);
            #(fall_offset);
            scan_en = 1'b0;
            #(SETTLE);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);

            core_expect = core_next(core_next(core_load));
            out_expect = out_next(out_next(out_load));
            reg_expect = reg_next(reg_load);
            if (core_q !== core_expect) fail($sformatf("core flops captured %h, expected %h", core_q, core_expect));
            if (out_q !== out_expect) fail($sformatf("out flops captured %h, expected %h", out_q, out_expect));
            if (reg_q !== reg_expect) fail($sformatf("register flops captured %h, expected %h", reg_q, reg_expect));

            #($urandom_range(0, 40));
            @(posedge core_clk);
            #(rise_offset);
            scan_en = 1'b1;
            #(SETTLE - SCAN_PERIOD / 4.0);
            expect_all($sformatf("capture %0d", p), 2, 2, 1);
            expect_period("core branch 0", u_watch_core0.prev_rise, u_watch_core0.last_rise, CORE_PERIOD);
            expect_period("core branch 1", u_watch_core1.prev_rise, u_watch_core1.last_rise, CORE_PERIOD);
            expect_period("core branch 2", u_watch_core2.prev_rise, u_watch_core2.last_rise, CORE_PERIOD);
            expect_period("core branch 3", u_watch_core3.prev_rise, u_watch_core3.last_rise, CORE_PERIOD);
            expect_period("core branch 4", u_watch_core4.prev_rise, u_watch_core4.last_rise, CORE_PERIOD);
            expect_period("core branch 5", u_watch_core5.prev_rise, u_watch_core5.last_rise, CORE_PERIOD);
            expect_period("core branch 6", u_watch_core6.prev_rise, u_watch_core6.last_rise, CORE_PERIOD);
            expect_period("out branch 0", u_watch_out0.prev_rise, u_watch_out0.last_rise, OUT_PERIOD);
            expect_period("out branch 1", u_watch_out1.prev_rise, u_watch_out1.last_rise, OUT_PERIOD);
        end

        errors = errors + u_watch_core0.runts + u_watch_core1.runts + u_watch_core2.runts + u_watch_core3.runts +
                 u_watch_core4.runts + u_watch_core5.runts + u_watch_core6.runts + u_watch_out0.runts +
                 u_watch_out1.runts + u_watch_reg.runts;
        $display("patterns %0d, branch clock edges checked %0d", PATTERNS, checked_pulses);
        if (errors == 0) begin
            $display("ATSPEED PASS");
        end else begin
            $display("ATSPEED FAIL: %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #200_000;
        $display("ATSPEED FAIL: watchdog");
        $fatal(1);
    end

endmodule
