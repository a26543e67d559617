`timescale 1ns/1ps

module tb_xprop;

    reg core_clk = 1'b0;
    reg out_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg out_rst_n = 1'b1;
    reg reg_rst_n = 1'b1;
    reg m_axis_tready = 1'b0;

    wire [255:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire [13:0]  m_axis_tuser;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [23:0]  scan_out;

    integer errors = 0;
    integer cycle;

    always #4.5455 core_clk = ~core_clk;
    always #5.0 out_clk = ~out_clk;
    always #20.0 reg_clk = ~reg_clk;

    // inputs idle and known, as after a board reset
    pnc dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .smp0_data(32'd0), .smp0_valid(1'b0), .smp0_start(1'b0), .smp0_txid(2'd0),
        .smp1_data(32'd0), .smp1_valid(1'b0), .smp1_start(1'b0), .smp1_txid(2'd0),
        .smp2_data(32'd0), .smp2_valid(1'b0), .smp2_start(1'b0), .smp2_txid(2'd0),
        .smp3_data(32'd0), .smp3_valid(1'b0), .smp3_start(1'b0), .smp3_txid(2'd0),
        .out_clk(out_clk), .out_rst_n(out_rst_n),
        .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser), .m_axis_tready(m_axis_tready),
        .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(1'b0), .reg_we(1'b0),
        .reg_addr(16'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .scan_clk(scan_clk), .test_mode(1'b0), .scan_en(1'b0), .scan_in(24'd0), .scan_out(scan_out)
    );

    initial begin
        // resets fall after time zero so that every flop with a reset sees the edge
        #1;
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #400;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // control outputs after the synchronizers have released
        repeat (8) @(posedge reg_clk);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge out_clk);
            if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
                $display("ERROR %0t: stream control unknown: tvalid %b tlast %b tuser %b",
                         $time, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
                errors = errors + 1;
            end
            if ($isunknown({reg_ack, reg_rdata, scan_out})) begin
                $display("ERROR %0t: register port or scan output unknown: ack %b rdata %h scan_out %h",
                         $time, reg_ack, reg_rdata, scan_out);
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("xprop: passed, no control output unknown after reset");
        else
            $display("xprop: failed, %0d unknown samples", errors);
        $finish;
    end

endmodule
