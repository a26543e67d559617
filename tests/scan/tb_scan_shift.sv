`timescale 1ns/1ps

module tb_scan_shift;

`include "scan_chains.vh"

    localparam integer COMPARED = 64;
    localparam integer MAX_CYCLES = 16384;

    reg                   core_clk = 1'b0;
    reg                   out_clk = 1'b0;
    reg                   reg_clk = 1'b0;
    reg                   scan_clk = 1'b0;
    reg                   core_rst_n = 1'b0;
    reg                   out_rst_n = 1'b0;
    reg                   reg_rst_n = 1'b0;
    reg                   test_mode = 1'b1;
    reg                   scan_en = 1'b0;
    reg  [23:0]           scan_in = 24'd0;
    wire [23:0]           scan_out;
    reg  [CHAIN_COUNT-1:0] sent [0:MAX_CYCLES-1];

    integer longest;
    integer cycle;
    integer chain;
    integer errors;
    integer checked;
    reg     expected;

    // functional inputs are held low; in shift every register takes its scan input
    pnc dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .out_clk(out_clk),
        .out_rst_n(out_rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .smp0_data(32'd0),
        .smp0_valid(1'b0),
        .smp0_start(1'b0),
        .smp0_txid(2'd0),
        .smp1_data(32'd0),
        .smp1_valid(1'b0),
        .smp1_start(1'b0),
        .smp1_txid(2'd0),
        .smp2_data(32'd0),
        .smp2_valid(1'b0),
        .smp2_start(1'b0),
        .smp2_txid(2'd0),
        .smp3_data(32'd0),
        .smp3_valid(1'b0),
        .smp3_start(1'b0),
        .smp3_txid(2'd0),
        .m_axis_tready(1'b0),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(16'd0),
        .reg_wdata(32'd0),
        .m_axis_tdata(),
        .m_axis_tvalid(),
        .m_axis_tlast(),
        .m_axis_tuser(),
        .reg_ack(),
        .reg_rdata()
    );

    // functional clocks keep running, since each clock controller steps on its own clock
    always #4.5455 core_clk = ~core_clk;
    always #5.0 out_clk = ~out_clk;
    always #20.0 reg_clk = ~reg_clk;

    initial begin
        errors = 0;
        checked = 0;
        longest = 0;
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        if (longest + COMPARED > MAX_CYCLES) $fatal(1, "scan shift: chains of %0d are longer than the testbench holds", longest);

        // resets pass straight to the registers in test mode
        #100;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // the controllers move their muxes to scan_clk and open the gates a few cycles after scan_en
        #100;
        scan_en = 1'b1;
        #400;

        // each chain is filled with random bits, which must then come out in order after exactly its length
        for (cycle = 0; cycle < longest + COMPARED; cycle = cycle + 1) begin
            sent[cycle] = {$urandom, $urandom};
            scan_in = sent[cycle];
            #19;
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + COMPARED) begin
                    expected = sent[cycle - CHAIN_LENGTH[chain]][chain];
                    checked = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 20) $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end
                end
            end
            #1;
            scan_clk = 1'b1;
            #20;
            scan_clk = 1'b0;
        end

        if (errors != 0 || checked != CHAIN_COUNT * COMPARED) begin
            $error("scan shift: %0d of %0d bits wrong", errors, checked);
        end else begin
            $display("scan shift: passed, %0d chains of up to %0d cells, %0d bits each", CHAIN_COUNT, longest, COMPARED);
        end
        $finish;
    end

endmodule
