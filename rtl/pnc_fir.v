module pnc_fir #(
    parameter TAPS = 48
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   start,
    input  wire [TAPS*17-1:0]     taps_i,
    input  wire [TAPS*17-1:0]     taps_q,
    input  wire [TAPS-1:0]        tap_use,
    output reg                    v_valid,
    output reg signed [17:0]      v_i,
    output reg signed [17:0]      v_q
);

    `include "pnc_fir_coeffs.vh"

    localparam HALF = TAPS / 2;
    localparam GROUP = 4;
    localparam GROUPS = (HALF + GROUP - 1) / GROUP;

    integer i;
    integer g;

    // pass order: I in the start cycle, Q in the next
    reg pass_q;
    reg sum_i;
    reg total_i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_q <= 1'b0;
            sum_i <= 1'b0;
            total_i <= 1'b0;
            v_valid <= 1'b0;
        end else begin
            pass_q <= start;
            sum_i <= pass_q;
            total_i <= sum_i;
            v_valid <= total_i;
        end
    end

    // tap select and symmetric pre-adders
    wire [17:0] pick [0:TAPS-1];

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_pick
            wire take_i = start & tap_use[k];
            wire take_q = pass_q & tap_use[k];
            wire [16:0] value = ({17{take_i}} & taps_i[k*17 +: 17]) | ({17{take_q}} & taps_q[k*17 +: 17]);
            assign pick[k] = {value[16], value};
        end
    endgenerate

    reg signed [17:0] pair_sum [0:HALF-1];

    always @(posedge clk) begin
        for (i = 0; i < HALF; i = i + 1) begin
            pair_sum[i] <= pick[i] + pick[TAPS-1-i];
        end
    end

    // constant products, summed in groups of four
    wire signed [32:0] product [0:GROUPS*GROUP-1];

    generate
        for (k = 0; k < GROUPS * GROUP; k = k + 1) begin : g_product
            if (k < HALF) begin : g_tap
                localparam integer COEFF = fir_coeff(TAPS, k);
                assign product[k] = pair_sum[k] * COEFF;
            end else begin : g_pad
                assign product[k] = 33'sd0;
            end
        end
    endgenerate

    reg signed [32:0] group_sum [0:GROUPS-1];

    always @(posedge clk) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            group_sum[g] <= product[GROUP*g] + product[GROUP*g+1] + product[GROUP*g+2] + product[GROUP*g+3];
        end
    end

    // total and rounding
    // The coefficient magnitudes sum to less than 2^16, so v always fits 18 bits and needs no saturation.
    reg signed [32:0] total;

    always @(*) begin
        total = 33'sd16384;
        for (g = 0; g < GROUPS; g = g + 1) begin
            total = total + group_sum[g];
        end
    end

    always @(posedge clk) begin
        v_q <= total[32:15];
        v_i <= v_q;
    end

endmodule
