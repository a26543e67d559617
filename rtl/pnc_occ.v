module pnc_occ #(
    parameter BRANCHES = 7,
    parameter FREE = 6
) (
    input  wire                fclk,
    input  wire                scan_clk,
    input  wire                test_mode,
    input  wire                scan_en,
    input  wire                rst_in_n,
    input  wire [BRANCHES-1:0] idle_en,
    output wire [BRANCHES-1:0] gclk
);

    localparam [1:0] STEP_IDLE = 2'd0;
    localparam [1:0] STEP_LAUNCH = 2'd1;
    localparam [1:0] STEP_CAPTURE = 2'd2;
    localparam [1:0] STEP_DONE = 2'd3;

    wire                scan_en_s;
    wire                shift_req;
    wire                capture_req;
    wire                mux_sel;
    wire                mux_clk;
    wire                shift_en;
    wire [BRANCHES-1:0] gate_en;
    wire [BRANCHES-2:0] request;

    reg                 select_q;
    reg                 settle_q;
    reg                 shift_q;
    reg  [1:0]          step_q;
    reg                 pulse_q;
    reg  [BRANCHES-2:0] en_q;
    wire                rst_n;

    // controller reset
    // Released on fclk itself, because the domain's own synchronizer sits
    // behind this controller's mux and would clock its own reset.
    pnc_reset_sync u_rst_sync (
        .clk(fclk),
        .rst_in_n(rst_in_n),
        .test_mode(test_mode),
        .rst_out_n(rst_n)
    );

    // scan_en into the fclk domain
    pnc_sync u_scan_en_sync (
        .clk(fclk),
        .rst_n(rst_n),
        .d(scan_en),
        .q(scan_en_s)
    );

    assign shift_req = test_mode & scan_en_s;
    assign capture_req = test_mode & ~scan_en_s;

    // mux select and shift enable
    // The mux moves to scan_clk only after the pulses are over, and to fclk
    // only after shift_q has fallen, so every gate is closed while it moves.
    always @(posedge fclk or negedge rst_n) begin
        if (!rst_n) begin
            select_q <= 1'b0;
            settle_q <= 1'b0;
            shift_q <= 1'b0;
        end else begin
            if (shift_req && !pulse_q && (step_q == STEP_IDLE || step_q == STEP_DONE)) begin
                select_q <= 1'b1;
            end else if (!shift_req && !shift_q) begin
                select_q <= 1'b0;
            end
            settle_q <= shift_req & select_q;
            shift_q <= shift_req & select_q & settle_q;
        end
    end

    // capture sequence
    // It starts from done, so that only a shift arms it and no pulses follow
    // a reset or a direct entry into capture.
    always @(posedge fclk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= STEP_DONE;
        end else if (shift_req) begin
            step_q <= STEP_IDLE;
        end else if (capture_req && !select_q && step_q != STEP_DONE) begin
            step_q <= step_q + 2'd1;
        end
    end

    // The pulse enable changes on the falling edge, half a cycle away from
    // the rising edges that the gates pass, to keep the gating check clear
    // of the mux delay.
    always @(negedge fclk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_q <= 1'b0;
        end else begin
            pulse_q <= capture_req & ~select_q & (step_q == STEP_LAUNCH || step_q == STEP_CAPTURE);
        end
    end

    // The shift part of SCE falls with scan_en itself, and rises only two
    // cycles after the mux has reached scan_clk.
    assign shift_en = scan_en & shift_q;
    assign mux_sel = test_mode & select_q;

    // clock mux
    pnc_clock_mux u_mux (
        .a0(fclk),
        .a1(scan_clk),
        .sel(mux_sel),
        .y(mux_clk)
    );

    // branch enables, the free branch left out
    genvar b;
    generate
        for (b = 0; b < BRANCHES; b = b + 1) begin : g_branch
            if (b < FREE) begin : g_below
                assign request[b] = idle_en[b];
                assign gate_en[b] = en_q[b];
            end else if (b > FREE) begin : g_above
                assign request[b-1] = idle_en[b];
                assign gate_en[b] = en_q[b-1];
            end else begin : g_free
                assign gate_en[b] = ~test_mode;
            end
        end
    endgenerate

    // enable flops
    always @(posedge gclk[FREE] or negedge rst_n) begin
        if (!rst_n) begin
            en_q <= {(BRANCHES-1){1'b0}};
        end else begin
            en_q <= request & {(BRANCHES-1){~test_mode}};
        end
    end

    // branch gates
    pnc_clock_gate u_gate [BRANCHES-1:0] (
        .clk(mux_clk),
        .enable(gate_en),
        .test_enable(test_mode & (shift_en | pulse_q)),
        .gclk(gclk)
    );

endmodule
