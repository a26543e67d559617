module pnc_reset_stage (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage_q;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_q <= 1'b0;
        end else begin
            stage_q <= 1'b1;
        end
    end

    // the synchronized reset passes straight on in both test modes
    assign rst_out_n = test_mode ? rst_in_n : stage_q;

endmodule
