// SLVT-heavy test netlist

module lane (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx2_ASAP7_75t_SL u_inv (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buf (.A(n2),
    .Y(y));
endmodule

module slvt_heavy (a, b, y);
 input a;
 input [2:0] b;
 output [2:0] y;
 wire n0;

 BUFx2_ASAP7_75t_R u_in (.A(a),
    .Y(n0));
 lane \lanes[0].u_lane (.a(n0),
    .b(b[0]),
    .y(y[0]));
 lane \lanes[1].u_lane (.a(n0),
    .b(b[1]),
    .y(y[1]));
 lane \lanes[2].u_lane (.a(n0),
    .b(b[2]),
    .y(y[2]));
 TAPCELL_ASAP7_75t_R u_tap ();
 DECAPx2_ASAP7_75t_SL u_decap ();
endmodule
