module pnc (clk, en, scan_en, d, q);
  input clk;
  input en;
  input scan_en;
  input [2:0] d;
  output [2:0] q;
  wire tap_a;
  wire tap_b;
  wire en_buf;
  wire \u_entry.gclk[3] ;
  wire \u_entry.gclk[4] ;
  wire \u_entry.u_gate_1.gclk ;
  sky130_fd_sc_hd__clkinv_16 tree_0 (.A(clk),
    .Y(tap_a));
  sky130_fd_sc_hd__clkinv_16 tree_1 (.A(tap_a),
    .Y(tap_b));
  sky130_fd_sc_hd__buf_4 load_slew1 (.A(en),
    .X(en_buf));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_word3.u_cell  (.GATE(en),
    .GCLK(\u_entry.gclk[3] ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_marks.u_cell  (.GATE(en_buf),
    .GCLK(\u_entry.gclk[4] ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_1.u_cell  (.GATE(en),
    .GCLK(\u_entry.u_gate_1.gclk ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[0]$_DFF_P_  (.D(d[0]),
    .Q(q[0]),
    .CLK(\u_entry.gclk[3] ));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[1]$_DFF_P_  (.D(d[1]),
    .Q(q[1]),
    .CLK(\u_entry.gclk[4] ));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[2]$_DFF_P_  (.D(d[2]),
    .Q(q[2]),
    .CLK(\u_entry.u_gate_1.gclk ));
endmodule
