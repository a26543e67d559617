module pnc_out_fifo (
    input  wire         clk_rot,
    input  wire         clk_free,
    input  wire         core_rst_n_s,
    input  wire         wr_en,
    input  wire [127:0] wr_data,
    input  wire         wr_first,
    input  wire         wr_last,
    input  wire         wr_absent,
    input  wire         wr_overflow,
    input  wire [7:0]   wr_chirp,
    input  wire [1:0]   wr_txid,
    output reg          wr_ready,
    output wire         wr_accepting,
    input  wire         oclk_free,
    input  wire         out_rst_n_s,
    output wire         rd_valid,
    output wire [127:0] rd_data,
    output wire         rd_first,
    output wire         rd_last,
    output wire         rd_absent,
    output wire         rd_overflow,
    output wire [7:0]   rd_chirp,
    output wire [1:0]   rd_txid,
    input  wire         rd_take,
    output wire         rd_flush_req,
    input  wire         rd_flush
);

    function [3:0] to_gray;
        input [3:0] value;
        to_gray = value ^ {1'b0, value[3:1]};
    endfunction

    function [3:0] from_gray;
        input [3:0] value;
        begin
            from_gray[3] = value[3];
            from_gray[2] = ^value[3:2];
            from_gray[1] = ^value[3:1];
            from_gray[0] = ^value[3:0];
        end
    endfunction

    // write side
    reg  [3:0]   wr_bin;
    reg  [3:0]   wr_gray;
    reg          wr_req;
    reg          wr_run;
    reg  [3:0]   wr_seen_bin;
    wire [3:0]   wr_seen_gray_sync;
    wire         wr_seen_up;
    wire         wr_seen_ack;

    // read side
    reg  [3:0]   rd_bin;
    reg  [3:0]   rd_gray;
    reg          rd_up;
    reg          rd_ack;
    reg          rd_run;
    reg  [3:0]   rd_seen_gray;
    wire [3:0]   rd_seen_gray_sync;
    wire         rd_seen_req;

    wire [141:0] stored [0:7];

    // Each pointer passes a third flop after its synchronizer. A pointer jumps when its side is reset, and
    // the third flop keeps that jump from being used before the reset's own level (wr_req, rd_up) is seen.

    // read side state seen from the write side
    pnc_sync #(.WIDTH(2)) u_wr_status_sync (
        .clk   (clk_free),
        .rst_n (core_rst_n_s),
        .d     ({rd_up, rd_ack}),
        .q     ({wr_seen_up, wr_seen_ack})
    );

    pnc_sync #(.WIDTH(4)) u_wr_gray_sync (
        .clk   (clk_free),
        .rst_n (core_rst_n_s),
        .d     (rd_gray),
        .q     (wr_seen_gray_sync)
    );

    // write accept and room
    wire       wr_open = wr_run & wr_seen_up;
    wire [3:0] wr_count = wr_bin - wr_seen_bin;
    wire       wr_full = wr_count >= 4'd8;
    wire       wr_accept = wr_en & wr_open & ~wr_full;
    wire [3:0] wr_bin_next = wr_bin + {3'd0, wr_accept};
    // wr_ready includes this edge's write and stays high while at least two entries are free
    wire       wr_room_next = wr_accept ? wr_count <= 4'd5 : wr_count <= 4'd6;

    // flush handshake, write end
    wire wr_req_next = ~wr_seen_up | (wr_req & ~wr_seen_ack);
    wire wr_run_next = wr_seen_up & ~wr_req & (wr_run | ~wr_seen_ack);

    assign wr_accepting = wr_run;

    always @(posedge clk_free or negedge core_rst_n_s) begin
        if (!core_rst_n_s) begin
            wr_req <= 1'b1;
            wr_run <= 1'b0;
            wr_ready <= 1'b0;
            wr_seen_bin <= 4'd0;
        end else begin
            wr_req <= wr_req_next;
            wr_run <= wr_run_next;
            wr_ready <= wr_run_next & wr_room_next;
            wr_seen_bin <= from_gray(wr_seen_gray_sync);
        end
    end

    // write pointer and storage
    always @(posedge clk_rot or negedge core_rst_n_s) begin
        if (!core_rst_n_s) begin
            wr_bin <= 4'd0;
            wr_gray <= 4'd0;
        end else begin
            wr_bin <= wr_bin_next;
            wr_gray <= to_gray(wr_bin_next);
        end
    end

    // entries
    wire [141:0] wr_word = {wr_txid, wr_chirp, wr_overflow, wr_absent, wr_last, wr_first, wr_data};

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            pnc_gated_register #(
                .WIDTH (142)
            ) u_entry (
                .clk    (clk_rot),
                .enable (wr_accept & (wr_bin[2:0] == e)),
                .d      (wr_word),
                .q      (stored[e])
            );
        end
    endgenerate

    // The synchronized reset can rise out of the unknown start state before any reset, so the check also
    // waits for the first one. Nothing but the check reads the flag, so synthesis leaves it out.
    bit wr_reset_seen;

    always @(posedge clk_free)
        if (!core_rst_n_s)
            wr_reset_seen <= 1'b1;

    always @(posedge clk_rot) begin
        if (core_rst_n_s && wr_reset_seen)
            assert (!(wr_en && wr_open && wr_full)) else $error("%m: write while full");
    end

    // write side state seen from the read side
    pnc_sync #(.WIDTH(1)) u_rd_req_sync (
        .clk   (oclk_free),
        .rst_n (out_rst_n_s),
        .d     (wr_req),
        .q     (rd_seen_req)
    );

    pnc_sync #(.WIDTH(4)) u_rd_gray_sync (
        .clk   (oclk_free),
        .rst_n (out_rst_n_s),
        .d     (wr_gray),
        .q     (rd_seen_gray_sync)
    );

    // head and pop
    assign rd_valid = rd_run & ~rd_seen_req & (rd_seen_gray != rd_gray);
    assign rd_flush_req = ~rd_run | rd_seen_req;
    assign {rd_txid, rd_chirp, rd_overflow, rd_absent, rd_last, rd_first, rd_data} = stored[rd_bin[2:0]];

    // Outside normal running the read pointer follows the write pointer, so the FIFO is empty when the
    // handshake ends whatever either side held before its reset.
    wire [3:0] rd_bin_next = rd_run ? rd_bin + {3'd0, rd_valid & rd_take} : from_gray(rd_seen_gray);

    // flush handshake, read end
    always @(posedge oclk_free or negedge out_rst_n_s) begin
        if (!out_rst_n_s) begin
            rd_up <= 1'b0;
            rd_ack <= 1'b0;
            rd_run <= 1'b0;
            rd_bin <= 4'd0;
            rd_gray <= 4'd0;
            rd_seen_gray <= 4'd0;
        end else begin
            rd_up <= 1'b1;
            rd_ack <= ~rd_run & rd_seen_req & (rd_ack | rd_flush);
            rd_run <= rd_run ? ~rd_seen_req : rd_ack & ~rd_seen_req;
            rd_bin <= rd_bin_next;
            rd_gray <= to_gray(rd_bin_next);
            rd_seen_gray <= rd_seen_gray_sync;
        end
    end

endmodule
