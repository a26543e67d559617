module pnc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_meta <= {WIDTH{1'b0}};
            sync_q <= {WIDTH{1'b0}};
        end else begin
            sync_meta <= d;
            sync_q <= sync_meta;
        end
    end

    assign q = sync_q;

endmodule
