module pnc_packer (
    input  wire         oclk_free,
    input  wire         oclk_data,
    input  wire         out_rst_n_s,
    input  wire [3:0]   rd_valid,
    input  wire [511:0] rd_data,
    input  wire [3:0]   rd_first,
    input  wire [3:0]   rd_last,
    input  wire [3:0]   rd_absent,
    input  wire [3:0]   rd_overflow,
    input  wire [7:0]   rd_chirp,
    input  wire [1:0]   rd_txid,
    output wire         rd_take,
    input  wire [3:0]   rd_flush_req,
    output wire         rd_flush,
    output reg  [255:0] m_axis_tdata,
    output reg          m_axis_tvalid,
    output reg          m_axis_tlast,
    output reg  [13:0]  m_axis_tuser,
    input  wire         m_axis_tready,
    output wire         busy
);

    reg         packet_open;
    reg         odd_next;
    reg         hold_last;
    reg         hold_overflow;
    reg [1:0]   awake;
    reg [4:0]   idle_count;
    reg [3:0]   absent;
    reg [255:0] upper_hold;

    // beat choice
    wire flush_any = |rd_flush_req;
    wire heads_ready = &rd_valid;
    wire heads_first = &(rd_valid & rd_first);
    wire send_close = packet_open & flush_any;
    wire send_start = ~packet_open & ~flush_any & heads_first;
    wire send_lower = packet_open & ~flush_any & ~odd_next & heads_ready;
    wire send_upper = packet_open & ~flush_any & odd_next;

    // The data branch gets its first edge two cycles after busy rises. Loads wait one cycle more.
    wire slot_free = ~m_axis_tvalid | m_axis_tready;
    wire load = slot_free & (&awake) & (send_close | send_start | send_lower | send_upper);

    // beat contents
    wire beat_last = odd_next & (flush_any | hold_last);
    wire beat_flag = odd_next & (flush_any | (hold_last & hold_overflow));
    wire lower_absent = odd_next ? absent[2] : packet_open ? absent[0] : rd_absent[0];
    wire upper_absent = odd_next ? absent[3] : packet_open ? absent[1] : rd_absent[1];
    wire [7:0] beat_chirp = packet_open ? m_axis_tuser[13:6] : rd_chirp;
    wire [1:0] beat_txid = packet_open ? m_axis_tuser[2:1] : rd_txid;
    wire [255:0] beat_data = flush_any ? 256'd0 : odd_next ? upper_hold : rd_data[255:0];

    // All four entries are taken with the even beat and lanes 2 and 3 wait in upper_hold. Taking them
    // one beat early keeps a FIFO entry free through the longest tready pause. The heads do not change
    // until they are taken, so upper_hold reloads them while an even beat is due, without tready.
    wire hold_load = ~odd_next & heads_ready & (&awake);

    assign rd_take = load & ~odd_next & ~flush_any;
    assign rd_flush = ~packet_open;

    // The idle enable request comes from free-branch flops without a register of its own, and it stays
    // high for 16 cycles after the last work, so that the gap between back-to-back chirps costs no restart.
    wire work = packet_open | (|rd_valid);

    assign busy = work | ~idle_count[4];

    // control, on the free branch
    always @(posedge oclk_free or negedge out_rst_n_s) begin
        if (!out_rst_n_s) begin
            m_axis_tvalid <= 1'b0;
            packet_open <= 1'b0;
            odd_next <= 1'b0;
            hold_last <= 1'b0;
            hold_overflow <= 1'b0;
            awake <= 2'd0;
            idle_count <= 5'd16;
        end else begin
            m_axis_tvalid <= load | (m_axis_tvalid & ~m_axis_tready);
            if (load)
                packet_open <= ~beat_last;
            odd_next <= odd_next ^ load;
            if (hold_load) begin
                hold_last <= |rd_last;
                hold_overflow <= |rd_overflow;
            end
            awake <= {awake[0], busy};

            if (work)
                idle_count <= 5'd0;
            else if (!idle_count[4])
                idle_count <= idle_count + 5'd1;
        end
    end

    // beat registers, on the data branch
    always @(posedge oclk_data or negedge out_rst_n_s) begin
        if (!out_rst_n_s) begin
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 14'd0;
        end else if (load) begin
            m_axis_tlast <= beat_last;
            m_axis_tuser <= {beat_chirp, upper_absent, lower_absent, beat_flag, beat_txid, ~packet_open};
        end
    end

    always @(posedge oclk_data) begin
        if (load)
            m_axis_tdata <= beat_data;
        if (load && !packet_open)
            absent <= rd_absent;
        if (hold_load)
            upper_hold <= rd_data[511:256];
    end

    // The synchronized reset can rise out of the unknown start state before any reset, so the check also
    // waits for the first one. Nothing but the check reads the flag, so synthesis leaves it out.
    bit reset_seen;

    always @(posedge oclk_free)
        if (!out_rst_n_s)
            reset_seen <= 1'b1;

    always @(posedge oclk_free) begin
        if (out_rst_n_s && reset_seen)
            assert (packet_open || !(|(rd_valid & ~rd_first))) else $error("%m: FIFO head outside a packet is not first of a chirp");
    end

endmodule
