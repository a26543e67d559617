module pnc_sram (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // The two ports run on different branches of one clock, which may reach
  // the macro in either order in simulation, so they are compared half a
  // cycle after their common edge.
  always @(negedge clk1) begin
    if (!csb0 && !web0 && !csb1)
      assert (addr0 != addr1) else $error("%m: address %0d read and written in one cycle", addr1);
  end

endmodule
