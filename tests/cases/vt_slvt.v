// Netlist with one SLVT cell

module vt_slvt (
    input  clk,
    input  d,
    output q
);

    wire mid;
    wire qn;

    BUFx2_ASAP7_75t_R u_in (
        .A(d),
        .Y(mid)
    );

    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK(clk),
        .D(mid),
        .QN(qn)
    );

    INVx1_ASAP7_75t_SL u_out (
        .A(qn),
        .Y(q)
    );

endmodule
