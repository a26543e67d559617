module pnc_regs #(
    parameter REF_TAPS = 48
) (
    input  wire        rclk,
    input  wire        reg_rst_n_s,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        clk_free,
    input  wire        core_rst_n_s,
    output reg         set_update,
    output reg         set_enable,
    output reg  [3:0]  set_lane_mask,
    output reg  [7:0]  set_desig,
    output reg  [7:0]  set_window,
    output reg  [2:0]  set_wc,
    output reg  [2:0]  set_wp,
    output reg  [31:0] set_tune0,
    output reg  [31:0] set_tune1,
    output reg  [31:0] set_tune2,
    output reg  [31:0] set_tune3,
    input  wire [7:0]  st_chirp,
    input  wire [3:0]  st_absent,
    input  wire        st_busy,
    input  wire [31:0] cnt_chirps,
    input  wire [31:0] cnt_lost,
    input  wire [31:0] cnt_overflows,
    input  wire [31:0] cnt_dropped
);

    localparam SET_BITS = 155;
    localparam STATUS_BITS = 141;

    localparam [13:0] ADDR_ID = 14'h0000;
    localparam [13:0] ADDR_CTRL = 14'h0001;
    localparam [13:0] ADDR_DESIG = 14'h0002;
    localparam [13:0] ADDR_ALIGN = 14'h0003;
    localparam [13:0] ADDR_SMOOTH = 14'h0004;
    localparam [13:0] ADDR_TUNE0 = 14'h0008;
    localparam [13:0] ADDR_TUNE1 = 14'h0009;
    localparam [13:0] ADDR_TUNE2 = 14'h000A;
    localparam [13:0] ADDR_TUNE3 = 14'h000B;
    localparam [13:0] ADDR_STATUS = 14'h0010;
    localparam [13:0] ADDR_CHIRPS = 14'h0011;
    localparam [13:0] ADDR_LOST = 14'h0012;
    localparam [13:0] ADDR_OVERFLOWS = 14'h0013;
    localparam [13:0] ADDR_DROPPED = 14'h0014;

    localparam [31:0] ID_VALUE = {16'h504E, REF_TAPS[7:0], 8'h01};

    wire [13:0] word = reg_addr[15:2];
    wire        take = reg_req & ~reg_ack;
    wire        read = take & ~reg_we;
    wire        write = reg_ack & reg_we;

    // settings, register side
    reg         enable;
    reg  [3:0]  lane_mask;
    reg  [7:0]  desig;
    reg  [7:0]  window;
    reg  [2:0]  wc;
    reg  [2:0]  wp;
    reg  [31:0] tune0;
    reg  [31:0] tune1;
    reg  [31:0] tune2;
    reg  [31:0] tune3;

    always @(posedge rclk or negedge reg_rst_n_s) begin
        if (!reg_rst_n_s) begin
            enable <= 1'b0;
            lane_mask <= 4'hF;
            desig <= 8'h00;
            window <= 8'h10;
            wc <= 3'd2;
            wp <= 3'd2;
            tune0 <= 32'd0;
            tune1 <= 32'd0;
            tune2 <= 32'd0;
            tune3 <= 32'd0;
        end else if (write) begin
            case (word)
                ADDR_CTRL: begin
                    enable <= reg_wdata[0];
                    lane_mask <= reg_wdata[7:4];
                end
                ADDR_DESIG: desig <= reg_wdata[7:0];
                ADDR_ALIGN: window <= reg_wdata[7:0];
                ADDR_SMOOTH: begin
                    wc <= reg_wdata[2:0];
                    wp <= reg_wdata[6:4];
                end
                ADDR_TUNE0: tune0 <= reg_wdata;
                ADDR_TUNE1: tune1 <= reg_wdata;
                ADDR_TUNE2: tune2 <= reg_wdata;
                ADDR_TUNE3: tune3 <= reg_wdata;
                default: ;
            endcase
        end
    end

    wire setting_write = write & (word == ADDR_CTRL || word == ADDR_DESIG || word == ADDR_ALIGN ||
                                  word == ADDR_SMOOTH || word == ADDR_TUNE0 || word == ADDR_TUNE1 ||
                                  word == ADDR_TUNE2 || word == ADDR_TUNE3);

    // settings handshake, register side
    // The set travels by a four-phase request and acknowledge, so that a reset
    // of either side leaves both at zero and no half-captured set can follow.
    reg  [SET_BITS-1:0] set_hold;
    reg                 set_req;
    reg                 set_dirty;
    wire                set_ack_s;
    wire                set_have_s;
    wire                set_load;

    assign set_load = ~set_req & ~set_ack_s & (set_dirty | ~set_have_s);

    always @(posedge rclk or negedge reg_rst_n_s) begin
        if (!reg_rst_n_s) begin
            set_req <= 1'b0;
            set_dirty <= 1'b1;
        end else begin
            if (set_load) begin
                set_req <= 1'b1;
            end else if (set_ack_s) begin
                set_req <= 1'b0;
            end
            set_dirty <= setting_write | (set_dirty & ~set_load);
        end
    end

    // held while set_req is high, so no reset
    always @(posedge rclk) begin
        if (set_load) begin
            set_hold <= {enable, lane_mask, desig, window, wc, wp, tune3, tune2, tune1, tune0};
        end
    end

    // settings handshake, core side
    wire set_req_s;
    reg  set_req_d;
    reg  set_have;
    wire set_capture = set_req_s & ~set_req_d;

    pnc_sync u_set_req_sync (
        .clk(clk_free),
        .rst_n(core_rst_n_s),
        .d(set_req),
        .q(set_req_s)
    );

    pnc_sync #(
        .WIDTH(2)
    ) u_set_ack_sync (
        .clk(rclk),
        .rst_n(reg_rst_n_s),
        .d({set_have, set_req_d}),
        .q({set_have_s, set_ack_s})
    );

    always @(posedge clk_free or negedge core_rst_n_s) begin
        if (!core_rst_n_s) begin
            set_req_d <= 1'b0;
            set_have <= 1'b0;
            set_update <= 1'b0;
        end else begin
            set_req_d <= set_req_s;
            set_have <= set_have | set_capture;
            set_update <= set_capture;
        end
    end

    // settings copy
    always @(posedge clk_free or negedge core_rst_n_s) begin
        if (!core_rst_n_s) begin
            set_enable <= 1'b0;
            set_lane_mask <= 4'hF;
            set_desig <= 8'h00;
            set_window <= 8'h10;
            set_wc <= 3'd2;
            set_wp <= 3'd2;
            set_tune3 <= 32'd0;
            set_tune2 <= 32'd0;
            set_tune1 <= 32'd0;
            set_tune0 <= 32'd0;
        end else if (set_capture) begin
            {set_enable, set_lane_mask, set_desig, set_window, set_wc, set_wp,
             set_tune3, set_tune2, set_tune1, set_tune0} <= set_hold;
        end
    end

    // status snapshot, core side
    wire                   status_req_s;
    reg                    status_req_d;
    reg  [STATUS_BITS-1:0] status_hold;
    wire                   status_capture = status_req_s & ~status_req_d;

    always @(posedge clk_free or negedge core_rst_n_s) begin
        if (!core_rst_n_s) begin
            status_req_d <= 1'b0;
        end else begin
            status_req_d <= status_req_s;
        end
    end

    // held while the acknowledge is high, so no reset
    always @(posedge clk_free) begin
        if (status_capture) begin
            status_hold <= {st_busy, st_absent, st_chirp, cnt_chirps, cnt_lost, cnt_overflows, cnt_dropped};
        end
    end

    // status handshake, register side
    reg                    status_req;
    wire                   status_ack_s;
    wire                   status_copy = status_req & status_ack_s;
    reg  [12:0]            status_word;
    reg  [31:0]            chirps;
    reg  [31:0]            lost;
    reg  [31:0]            overflows;
    reg  [31:0]            dropped;

    pnc_sync u_status_req_sync (
        .clk(clk_free),
        .rst_n(core_rst_n_s),
        .d(status_req),
        .q(status_req_s)
    );

    pnc_sync u_status_ack_sync (
        .clk(rclk),
        .rst_n(reg_rst_n_s),
        .d(status_req_d),
        .q(status_ack_s)
    );

    always @(posedge rclk or negedge reg_rst_n_s) begin
        if (!reg_rst_n_s) begin
            status_req <= 1'b0;
            status_word <= 13'd0;
            chirps <= 32'd0;
            lost <= 32'd0;
            overflows <= 32'd0;
            dropped <= 32'd0;
        end else begin
            if (status_copy) begin
                status_req <= 1'b0;
            end else if (!status_ack_s) begin
                status_req <= 1'b1;
            end
            if (status_copy) begin
                {status_word, chirps, lost, overflows, dropped} <= status_hold;
            end
        end
    end

    // read mux
    reg [31:0] read_data;

    always @(*) begin
        case (word)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_CTRL: read_data = {24'd0, lane_mask, 3'd0, enable};
            ADDR_DESIG: read_data = {24'd0, desig};
            ADDR_ALIGN: read_data = {24'd0, window};
            ADDR_SMOOTH: read_data = {25'd0, wp, 1'b0, wc};
            ADDR_TUNE0: read_data = tune0;
            ADDR_TUNE1: read_data = tune1;
            ADDR_TUNE2: read_data = tune2;
            ADDR_TUNE3: read_data = tune3;
            ADDR_STATUS: read_data = {19'd0, status_word};
            ADDR_CHIRPS: read_data = chirps;
            ADDR_LOST: read_data = lost;
            ADDR_OVERFLOWS: read_data = overflows;
            ADDR_DROPPED: read_data = dropped;
            default: read_data = 32'd0;
        endcase
    end

    // port
    always @(posedge rclk or negedge reg_rst_n_s) begin
        if (!reg_rst_n_s) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= take;
            reg_rdata <= read ? read_data : 32'd0;
        end
    end

endmodule
