module pnc_clock_mux (
    input  wire a0,
    input  wire a1,
    input  wire sel,
    output wire y
);

    sky130_fd_sc_hd__mux2_2 u_cell (
        .A0(a0),
        .A1(a1),
        .S(sel),
        .X(y)
    );

endmodule
