`timescale 1ns/1ps

module tb_atspeed_netlist;

`include "atspeed_chains.vh"

    localparam real CORE_PERIOD = 9.091;
    localparam real OUT_PERIOD = 10.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam real REG_PERIOD = 40.0;
    localparam real SETTLE = 200.0;

    reg core_clk = 1'b0;
    reg out_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg core_rst_n = 1'b0;
    reg out_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg [23:0] scan_in = 24'd0;
    reg watch = 1'b0;

    wire [23:0] scan_out;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [255:0] m_axis_tdata;
    wire m_axis_tvalid;
    wire m_axis_tlast;
    wire [13:0] m_axis_tuser;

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

    // the functional inputs are held, so that every captured value comes from the loaded state
    pnc dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .smp0_data(32'd0), .smp0_valid(1'b0), .smp0_start(1'b0), .smp0_txid(2'd0),
        .smp1_data(32'd0), .smp1_valid(1'b0), .smp1_start(1'b0), .smp1_txid(2'd0),
        .smp2_data(32'd0), .smp2_valid(1'b0), .smp2_start(1'b0), .smp2_txid(2'd0),
        .smp3_data(32'd0), .smp3_valid(1'b0), .smp3_start(1'b0), .smp3_txid(2'd0),
        .out_clk(out_clk), .out_rst_n(out_rst_n),
        .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser), .m_axis_tready(1'b1),
        .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
        .reg_req(1'b0), .reg_we(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
        .scan_in(scan_in), .scan_out(scan_out)
    );

    // branch clocks at the gate outputs, and the register clock at its mux
    wire [6:0] core_branch;
    wire [1:0] out_branch;
    wire reg_branch;

`ifdef RTL_REFERENCE
    assign core_branch = dut.core_gclk;
    assign out_branch = dut.out_gclk;
    assign reg_branch = dut.rclk;
`else
    assign core_branch[0] = dut.\u_occ_core.u_gate[0].u_cell .GCLK;
    assign core_branch[1] = dut.\u_occ_core.u_gate[1].u_cell .GCLK;
    assign core_branch[2] = dut.\u_occ_core.u_gate[2].u_cell .GCLK;
    assign core_branch[3] = dut.\u_occ_core.u_gate[3].u_cell .GCLK;
    assign core_branch[4] = dut.\u_occ_core.u_gate[4].u_cell .GCLK;
    assign core_branch[5] = dut.\u_occ_core.u_gate[5].u_cell .GCLK;
    assign core_branch[6] = dut.\u_occ_core.u_gate[6].u_cell .GCLK;
    assign out_branch[0] = dut.\u_occ_out.u_gate[0].u_cell .GCLK;
    assign out_branch[1] = dut.\u_occ_out.u_gate[1].u_cell .GCLK;
    assign reg_branch = dut.\u_reg_clk_mux.u_cell .X;
`endif

    clock_watch u_watch_core0 (.clk(core_branch[0]), .active(watch));
    clock_watch u_watch_core1 (.clk(core_branch[1]), .active(watch));
    clock_watch u_watch_core2 (.clk(core_branch[2]), .active(watch));
    clock_watch u_watch_core3 (.clk(core_branch[3]), .active(watch));
    clock_watch u_watch_core4 (.clk(core_branch[4]), .active(watch));
    clock_watch u_watch_core5 (.clk(core_branch[5]), .active(watch));
    clock_watch u_watch_core6 (.clk(core_branch[6]), .active(watch));
    clock_watch u_watch_out0 (.clk(out_branch[0]), .active(watch));
    clock_watch u_watch_out1 (.clk(out_branch[1]), .active(watch));
    clock_watch u_watch_reg (.clk(reg_branch), .active(watch));

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, what);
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

    task automatic expect_periods();
        expect_period("core branch 0", u_watch_core0.prev_rise, u_watch_core0.last_rise, CORE_PERIOD);
        expect_period("core branch 1", u_watch_core1.prev_rise, u_watch_core1.last_rise, CORE_PERIOD);
        expect_period("core branch 2", u_watch_core2.prev_rise, u_watch_core2.last_rise, CORE_PERIOD);
        expect_period("core branch 3", u_watch_core3.prev_rise, u_watch_core3.last_rise, CORE_PERIOD);
        expect_period("core branch 4", u_watch_core4.prev_rise, u_watch_core4.last_rise, CORE_PERIOD);
        expect_period("core branch 5", u_watch_core5.prev_rise, u_watch_core5.last_rise, CORE_PERIOD);
        expect_period("core branch 6", u_watch_core6.prev_rise, u_watch_core6.last_rise, CORE_PERIOD);
        expect_period("out branch 0", u_watch_out0.prev_rise, u_watch_out0.last_rise, OUT_PERIOD);
        expect_period("out branch 1", u_watch_out1.prev_rise, u_watch_out1.last_rise, OUT_PERIOD);
    endtask

    // patterns, unload order and the flops that are compared
    reg [23:0] scan_load [0:PATTERNS*LONGEST-1];
    reg [15:0] unload_index [0:LONGEST*CHAINS-1];
    reg [FLOPS-1:0] compare_mask [0:0];
    reg [FLOPS-1:0] flop_load [0:PATTERNS-1];
    reg [FLOPS-1:0] captured [0:PATTERNS-1];
    string flop_name [0:FLOPS-1];
    string flop_clock [0:FLOPS-1];
    string data_dir;
    string expect_file;

`ifdef RTL_REFERENCE
`include "atspeed_rtl_flops.vh"
`endif

    task automatic read_names();
        integer handle;
        integer i;
        integer fields;
        integer compared;
        handle = $fopen({data_dir, "/flops.txt"}, "r");
        if (handle == 0) $fatal(1, "ATSPEED FAIL: no %s/flops.txt", data_dir);
        for (i = 0; i < FLOPS; i = i + 1) begin
            fields = $fscanf(handle, "%s %s %d\n", flop_name[i], flop_clock[i], compared);
            if (fields != 3) $fatal(1, "ATSPEED FAIL: flops.txt ends at line %0d", i + 1);
        end
        $fclose(handle);
    endtask

    // Each shift loads pattern p and unloads the capture of pattern p - 1. The netlist
    // compares every unloaded bit that is compared at all and whose expected value is
    // known, and the reference deposits the load and reads the capture by name instead.
    integer compared_bits = 0;
    integer compared_core = 0;
    integer compared_out = 0;
    integer compared_reg = 0;
    integer unknown_bits = 0;
    integer masked_bits = 0;
    integer wrong_bits = 0;

    task automatic shift(input integer p);
        integer k;
        integer c;
        integer index;
        reg [FLOPS-1:0] expected;
        expected = p > 0 ? captured[p - 1] : {FLOPS{1'bx}};
`ifdef RTL_REFERENCE
        if (p > 0) begin
            observe_flops(expected);
            captured[p - 1] = expected;
        end
`endif
        for (k = 0; k < LONGEST; k = k + 1) begin
            scan_in = p < PATTERNS ? scan_load[p * LONGEST + k] : 24'd0;
            #(SCAN_PERIOD / 4.0);
`ifndef RTL_REFERENCE
            for (c = 0; c < CHAINS && p > 0; c = c + 1) begin
                index = unload_index[k * CHAINS + c];
                if (index != 16'hFFFF) begin
                    if (!compare_mask[0][index]) begin
                        masked_bits = masked_bits + 1;
                    end else if (expected[index] !== 1'b0 && expected[index] !== 1'b1) begin
                        unknown_bits = unknown_bits + 1;
                    end else begin
                        compared_bits = compared_bits + 1;
                        if (flop_clock[index] == "core_clk") compared_core = compared_core + 1;
                        if (flop_clock[index] == "out_clk") compared_out = compared_out + 1;
                        if (flop_clock[index] == "reg_clk") compared_reg = compared_reg + 1;
                        if (scan_out[c] !== expected[index]) begin
                            wrong_bits = wrong_bits + 1;
                            fail($sformatf("pattern %0d: %s captured %b, expected %b", p - 1, flop_name[index], scan_out[c], expected[index]));
                        end
                    end
                end
            end
`endif
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 4.0);
        end
`ifdef RTL_REFERENCE
        if (p < PATTERNS) deposit_flops(flop_load[p]);
`endif
    endtask

    // scan_en moves at a new phase of core_clk in even patterns and of out_clk in odd ones.
    // Patterns 0 and 1 move it on a port clock edge, and patterns 2 and 3 just after one.
    task automatic aligned_edge(input integer p);
        if (p % 2 == 0) @(posedge core_clk);
        else @(posedge out_clk);
    endtask

    task automatic capture(input integer p);
        real period;
        real fall_offset;
        real rise_offset;
        period = p % 2 == 0 ? CORE_PERIOD : OUT_PERIOD;
        fall_offset = p < 2 ? 0.0 : p < 4 ? 0.02 : (p * 1.613) - period * $floor(p * 1.613 / period);
        rise_offset = p < 2 ? 0.0 : p < 4 ? 0.3 : (p * 2.37 + 0.05) - period * $floor((p * 2.37 + 0.05) / period);
        clear_counts();
        #((p * 13) % 41);
        aligned_edge(p);
        #(fall_offset);
        scan_en = 1'b0;
        #(SETTLE);
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);

        #((p * 29) % 41);
        aligned_edge(p);
        #(rise_offset);
        scan_en = 1'b1;
        #(SETTLE - SCAN_PERIOD / 4.0);
        expect_all($sformatf("capture %0d", p), 2, 2, 1);
        expect_periods();
    endtask

    initial begin : main
        integer p;

        if (!$value$plusargs("data=%s", data_dir)) $fatal(1, "ATSPEED FAIL: no +data=DIR");
        $readmemh({data_dir, "/scan_load.mem"}, scan_load);
        $readmemh({data_dir, "/unload.mem"}, unload_index);
        $readmemh({data_dir, "/compare.mem"}, compare_mask);
        $readmemh({data_dir, "/flop_load.mem"}, flop_load);
        read_names();
`ifndef RTL_REFERENCE
        if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "ATSPEED FAIL: no +expect=FILE");
        $readmemb(expect_file, captured);
`endif

        // test mode from the start, under reset, with scan_en high
        #104;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #(SETTLE);
        watch = 1'b1;
        $display("timing checks from %0.1f ns", $realtime);

        for (p = 0; p <= PATTERNS; p = p + 1) begin
            clear_counts();
            shift(p);
            expect_all($sformatf("shift %0d", p), LONGEST, LONGEST, LONGEST);
            if (p < PATTERNS) capture(p);
            $display("pattern %0d done at %0.1f ns", p, $realtime);
        end

`ifdef RTL_REFERENCE
        if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "ATSPEED FAIL: no +expect=FILE");
        // in binary, because a hex digit with one unknown bit reads back as four unknown bits
        $writememb(expect_file, captured);
`else
        $display("captured bits compared %0d (core_clk %0d, out_clk %0d, reg_clk %0d), wrong %0d, unknown in the reference %0d, not compared %0d",
                 compared_bits, compared_core, compared_out, compared_reg, wrong_bits, unknown_bits, masked_bits);
        if (compared_bits == 0) fail("no captured bit was compared");
`endif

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

endmodule
