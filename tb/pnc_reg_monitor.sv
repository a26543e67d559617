`timescale 1ns/1ps

module pnc_reg_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic        ack,
    input  logic [31:0] rdata,
    output int          errors
);

  bit armed = 1'b0;
  bit have_prev = 1'b0;
  logic prev_req = 1'b0;
  logic prev_ack = 1'b0;
  int edges_out_of_reset = 0;

  initial errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %t register port: %s", $realtime, message);
  endfunction

  // from a random start the first reset has no falling edge at the flops, so it is judged from its third clock edge
  always @(negedge rst_n) begin
    if (!armed) begin
      repeat (3) @(posedge clk);
      armed = 1'b1;
    end else begin
      #0.5;
      if (ack !== 1'b0)
        error("reg_ack still high 0.5 ns after reg_rst_n fell");
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      edges_out_of_reset++;
    else
      edges_out_of_reset = 0;
  end

  // the requester drives 1 ns after the edge, so 2 ns after it both sides are settled
  always @(posedge clk) begin
    #2;
    if (armed) begin
      if ($isunknown(ack) || (ack === 1'b0 && $isunknown(rdata)))
        error("reg_ack or reg_rdata unknown");
      if (rst_n === 1'b0 && ack !== 1'b0)
        error("reg_ack high under reg_rst_n");
      if (ack === 1'b1 && !(have_prev && prev_req === 1'b1 && prev_ack !== 1'b1))
        error("reg_ack without a request taken at the edge before");

      // two-flop release, so the first edges after reset may not take a request yet
      if (ack !== 1'b1 && have_prev && prev_req === 1'b1 && prev_ack !== 1'b1 && rst_n === 1'b1
          && edges_out_of_reset > 3)
        error("request not acknowledged in the cycle after it was sampled");
      if (ack !== 1'b1 && rdata !== 32'h0)
        error($sformatf("reg_rdata %h outside an ack cycle", rdata));
    end
    prev_req = req;
    prev_ack = ack;
    have_prev = 1'b1;
  end

endmodule
