module pnc_leaf_gate (
    input  wire clk,
    input  wire enable,
    output wire gclk
);

    // the scan insertion joins SCE to scan_en with the flops' scan enables, so the gate is open in shift
    sky130_fd_sc_hd__sdlclkp_2 u_cell (
        .CLK(clk),
        .GATE(enable),
        .SCE(1'b0),
        .GCLK(gclk)
    );

endmodule
