module pnc_angle_store (
  input             clk_est,
  input             clk_rot,
  input             as_wr_en,
  input      [8:0]  as_wr_addr,
  input      [31:0] as_wr_data0,
  input      [31:0] as_wr_data1,
  input             as_rd_en,
  input      [8:0]  as_rd_addr,
  output reg [31:0] as_rd_data0,
  output reg [31:0] as_rd_data1
);

  wire [31:0] dout0;
  wire [31:0] dout1;

  // lanes 0 and 1
  pnc_sram u_store0 (
    .clk0   (clk_est),
    .csb0   (!as_wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (as_wr_addr),
    .din0   (as_wr_data0),
    .clk1   (clk_rot),
    .csb1   (!as_rd_en),
    .addr1  (as_rd_addr),
    .dout1  (dout0)
  );

  // lanes 2 and 3
  pnc_sram u_store1 (
    .clk0   (clk_est),
    .csb0   (!as_wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (as_wr_addr),
    .din0   (as_wr_data1),
    .clk1   (clk_rot),
    .csb1   (!as_rd_en),
    .addr1  (as_rd_addr),
    .dout1  (dout1)
  );

  // The macro drives dout1 after the falling edge, so these flops take it
  // with no logic in front.
  always @(posedge clk_rot) begin
    as_rd_data0 <= dout0;
    as_rd_data1 <= dout1;
  end

  // Both ports are checked half a cycle after the edge that launched them,
  // because the two branch clocks may reach this block in either order.
  always @(negedge clk_rot) begin
    if (as_rd_en && as_wr_en)
      assert (as_rd_addr != as_wr_addr) else $error("%m: angle %0d read and written in one cycle", as_rd_addr);
  end

endmodule
