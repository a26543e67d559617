module pnc (clk, en, scan_en, d, q);
  input clk;
  input [1:0] en;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire tap_a;
  wire tap_b;
  wire en_buf;
  wire \u_entry.gclk[0] ;
  wire \u_entry.gclk[1] ;
  wire \u_entry.u_gate_1.gclk ;
  wire \u_entry.u_gate_2.gclk ;
  wire \u_entry.u_gate_word1_b1.gclk ;
  sky130_fd_sc_hd__clkinv_16 tree_0 (.A(clk),
    .Y(tap_a));
  sky130_fd_sc_hd__clkinv_16 tree_1 (.A(tap_a),
    .Y(tap_b));
  sky130_fd_sc_hd__buf_4 load_slew1 (.A(en[1]),
    .X(en_buf));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate.u_cell  (.GATE(en[0]),
    .GCLK(\u_entry.gclk[0] ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_word1.u_cell  (.GATE(en[1]),
    .GCLK(\u_entry.gclk[1] ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_1.u_cell  (.GATE(en_buf),
    .GCLK(\u_entry.u_gate_1.gclk ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_2.u_cell  (.GATE(en[0]),
    .GCLK(\u_entry.u_gate_2.gclk ),
    .SCE(scan_en),
    .CLK(clk));
  sky130_fd_sc_hd__sdlclkp_4 \u_entry.u_gate_word1_b1.u_cell  (.GATE(en[1]),
    .GCLK(\u_entry.u_gate_word1_b1.gclk ),
    .SCE(scan_en),
    .CLK(tap_b));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[0]$_DFF_P_  (.D(d[0]),
    .Q(q[0]),
    .CLK(\u_entry.gclk[0] ));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[1]$_DFF_P_  (.D(d[1]),
    .Q(q[1]),
    .CLK(\u_entry.u_gate_2.gclk ));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[2]$_DFF_P_  (.D(d[2]),
    .Q(q[2]),
    .CLK(\u_entry.u_gate_1.gclk ));
  sky130_fd_sc_hd__dfxtp_1 \u_entry.bits[3]$_DFF_P_  (.D(d[3]),
    .Q(q[3]),
    .CLK(\u_entry.u_gate_word1_b1.gclk ));
endmodule
