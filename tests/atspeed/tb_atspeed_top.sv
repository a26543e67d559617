`timescale 1ns/1ps

module tb_atspeed_top;

    localparam real CORE_PERIOD = 9.091;
    localparam real OUT_PERIOD = 10.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam real REG_PERIOD = 40.0;
    localparam real SETTLE = 200.0;
    localparam integer SHIFTS = 24;
    localparam integer PATTERNS = 6;
    localparam [31:0] TUNE0 = 32'h1234_5678;

    reg core_clk = 1'b0;
    reg out_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg core_rst_n = 1'b1;
    reg out_rst_n = 1'b1;
    reg reg_rst_n = 1'b1;
    reg reg_req = 1'b0;
    reg reg_we = 1'b0;
    reg [15:0] reg_addr = 16'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg watch_reg = 1'b1;

    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [255:0] m_axis_tdata;
    wire m_axis_tvalid;
    wire m_axis_tlast;
    wire [13:0] m_axis_tuser;
    wire [23:0] scan_out;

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
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
        .scan_in(24'd0), .scan_out(scan_out)
    );

    // every branch clock of both controllers and the register clock
    clock_watch u_watch_core0 (.clk(dut.core_gclk[0]), .active(1'b1));
    clock_watch u_watch_core1 (.clk(dut.core_gclk[1]), .active(1'b1));
    clock_watch u_watch_core2 (.clk(dut.core_gclk[2]), .active(1'b1));
    clock_watch u_watch_core3 (.clk(dut.core_gclk[3]), .active(1'b1));
    clock_watch u_watch_core4 (.clk(dut.core_gclk[4]), .active(1'b1));
    clock_watch u_watch_core5 (.clk(dut.core_gclk[5]), .active(1'b1));
    clock_watch u_watch_core6 (.clk(dut.core_gclk[6]), .active(1'b1));
    clock_watch u_watch_out0 (.clk(dut.out_gclk[0]), .active(1'b1));
    clock_watch u_watch_out1 (.clk(dut.out_gclk[1]), .active(1'b1));
    clock_watch u_watch_reg (.clk(dut.rclk), .active(watch_reg));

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

    task automatic expect_bit(input string name, input got, input expected);
        if (got !== expected) fail($sformatf("%s is %b, expected %b", name, got, expected));
    endtask

    task automatic reg_write(input [15:0] addr, input [31:0] data);
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = addr;
        reg_wdata = data;
        @(negedge reg_clk);
        if (!reg_ack) fail($sformatf("no acknowledge for the write to %h", addr));
        @(posedge reg_clk);
        #1;
        reg_req = 1'b0;
        reg_we = 1'b0;
    endtask

    // The chains are stitched after placement, so the test loads a few flops
    // of each domain by deposit where the tester would shift them in.
    reg set_req_level;
    reg [31:0] hold_tune0;

    task automatic load_flops();
        set_req_level = dut.u_regs.set_req;
        hold_tune0 = dut.u_regs.set_hold[31:0];
        dut.u_regs.u_set_req_sync.sync_meta = 1'b1;
        dut.u_regs.u_set_req_sync.sync_q = 1'b1;
        dut.u_regs.set_req_d = 1'b0;
        dut.u_regs.set_update = 1'b0;
        dut.u_regs.set_tune0 = ~hold_tune0;
        dut.u_core_rst_sync.sync_meta = 1'b0;
        dut.u_core_rst_sync.sync_q = 1'b0;
        dut.u_out_rst_sync.sync_meta = 1'b0;
        dut.u_out_rst_sync.sync_q = 1'b0;
        dut.u_reg_rst_sync.sync_meta = 1'b0;
        dut.u_reg_rst_sync.sync_q = 1'b0;
        dut.u_regs.reg_ack = 1'b0;
        dut.u_regs.reg_rdata = 32'd0;
    endtask

    // state between the launch and the capture edge
    task automatic check_launch();
        expect_bit("set_update after launch", dut.u_regs.set_update, 1'b1);
        expect_bit("set_req_d after launch", dut.u_regs.set_req_d, 1'b1);
        if (dut.u_regs.set_tune0 !== hold_tune0) fail("set_tune0 not taken at launch");
        expect_bit("core reset sync_q after launch", dut.u_core_rst_sync.sync_q, 1'b0);
        expect_bit("core reset sync_meta after launch", dut.u_core_rst_sync.sync_meta, 1'b1);
    endtask

    task automatic check_capture();
        expect_bit("set_update", dut.u_regs.set_update, 1'b0);
        expect_bit("set_req_d", dut.u_regs.set_req_d, 1'b1);
        expect_bit("set request sync_meta", dut.u_regs.u_set_req_sync.sync_meta, set_req_level);
        expect_bit("set request sync_q", dut.u_regs.u_set_req_sync.sync_q, set_req_level);
        if (dut.u_regs.set_tune0 !== hold_tune0) fail("set_tune0 lost at capture");
        expect_bit("core reset sync_meta", dut.u_core_rst_sync.sync_meta, 1'b1);
        expect_bit("core reset sync_q", dut.u_core_rst_sync.sync_q, 1'b1);
        expect_bit("out reset sync_meta", dut.u_out_rst_sync.sync_meta, 1'b1);
        expect_bit("out reset sync_q", dut.u_out_rst_sync.sync_q, 1'b1);
        expect_bit("register reset sync_meta", dut.u_reg_rst_sync.sync_meta, 1'b1);
        expect_bit("register reset sync_q", dut.u_reg_rst_sync.sync_q, 1'b0);
        expect_bit("reg_ack", reg_ack, 1'b1);
        if (reg_rdata !== 32'h504E_1001) fail($sformatf("reg_rdata captured %h", reg_rdata));
    endtask

    initial begin : main
        integer p;
        integer k;
        real fall_offset;
        real rise_offset;

        // resets fall after time zero, so that every flop with a reset sees the edge
        #1;
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        reg_rst_n = 1'b0;

        // func mode: program a tuning word
        #49;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait (dut.core_rst_n_s && dut.out_rst_n_s && dut.reg_rst_n_s);
        reg_write(16'h0020, TUNE0);
        #1000;
        if (dut.set_tune0 !== TUNE0) fail("tuning word did not reach the core");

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

        for (p = 0; p < PATTERNS; p = p + 1) begin
            // shift
            clear_counts();
            for (k = 0; k < SHIFTS; k = k + 1) begin
                #(SCAN_PERIOD / 4.0);
                scan_clk = 1'b1;
                #(SCAN_PERIOD / 2.0);
                scan_clk = 1'b0;
                #(SCAN_PERIOD / 4.0);
            end
            expect_all($sformatf("shift %0d", p), SHIFTS, SHIFTS, SHIFTS);
            load_flops();

            // capture at a different phase of core_clk each time
            fall_offset = p * 1.517;
            rise_offset = p * 1.443 + 0.02;
            clear_counts();
            reg_req = 1'b1;
            reg_we = 1'b0;
            reg_addr = 16'h0000;
            @(posedge core_clk);
            #(fall_offset);
            scan_en = 1'b0;
            @(posedge dut.core_gclk[6]);
            #(CORE_PERIOD / 2.0);
            check_launch();
            #(SETTLE - CORE_PERIOD);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
            check_capture();
            reg_req = 1'b0;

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
        #100_000;
        $display("ATSPEED FAIL: watchdog");
        $fatal(1);
    end

endmodule
