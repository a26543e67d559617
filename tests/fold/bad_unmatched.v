module pnc (clk, en, scan_en, d, q);
  input clk;
  input [2:0] en;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire tap_a;
  wire tap_b;
  wire \u_entry.gclk[0] ;
  wire \u_entry.gclk[1] ;
  wire \u_entry.u_gate_1.gclk ;
  wire \u_marks.gclk ;
  sky130_fd_sc_hd__clkinv_16 tree_0 (.A(clk),
    .Y(tap_a));
  sky130_fd_sc_hd__clkinv_16 tree_1 (.A(tap_a),
    .Y(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate.u_cell  (.GATE(en[0]),
    .GCLK(\u_entry.gclk[0] ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_word1.u_cell  (.GATE(en[1]),
    .GCLK(\u_entry.gclk[1] ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_1.u_cell  (.GATE(en[2]),
    .GCLK(\u_entry.u_gate_1.gclk ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_marks.u_gate.u_cell  (.GATE(en[2]),
    .GCLK(\u_marks.gclk ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[0]$_DFF_P_  (.D(d[0]),
    .Q(q[0]),
    .CLK(\u_entry.gclk[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[1]$_DFF_P_  (.D(d[1]),
    .Q(q[1]),
    .CLK(\u_entry.gclk[1] ));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[2]$_DFF_P_  (.D(d[2]),
    .Q(q[2]),
    .CLK(\u_entry.u_gate_1.gclk ));
  sky130_fd_sc_hd__dfxtp_1 \u_marks.bits[0]$_DFF_P_  (.D(d[3]),
    .Q(q[3]),
    .CLK(\u_marks.gclk ));
endmodule
