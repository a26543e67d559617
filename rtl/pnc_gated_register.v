module pnc_gated_register #(
    parameter WIDTH = 24
) (
    input  wire             clk,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // A gate drives at most eight flops. The flops of one word spread over the bit columns of its
    // read multiplexer, and a short gated net keeps the gate's delay near that of a tree stage.
    localparam integer PARTS = (WIDTH + 7) / 8;

    genvar p;
    generate
        for (p = 0; p < PARTS; p = p + 1) begin : g_part
            localparam integer LOW = WIDTH * p / PARTS;
            localparam integer SIZE = WIDTH * (p + 1) / PARTS - LOW;
            wire gclk;
            reg [SIZE-1:0] bits;

            pnc_leaf_gate u_gate (
                .clk    (clk),
                .enable (enable),
                .gclk   (gclk)
            );

            always @(posedge gclk) begin
                bits <= d[LOW +: SIZE];
            end

            assign q[LOW +: SIZE] = bits;
        end
    endgenerate

endmodule
