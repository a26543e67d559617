module pnc_gated_register #(
    parameter WIDTH = 24
) (
    input  wire             clk,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // One gate stands for the word here. The layout splits it by place into gates of at most
    // eight flops, because a word's flops spread over the bit columns of the logic that reads it.
    wire gclk;
    reg [WIDTH-1:0] bits;

    pnc_leaf_gate u_gate (
        .clk    (clk),
        .enable (enable),
        .gclk   (gclk)
    );

    always @(posedge gclk) begin
        bits <= d;
    end

    assign q = bits;

endmodule
