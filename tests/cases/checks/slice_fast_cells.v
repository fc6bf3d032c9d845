module omu_slice (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire a;
 wire b;
 wire c;

 INVx2_ASAP7_75t_SL u_first (.A(d),
    .Y(a));
 INVx2_ASAP7_75t_SL u_second (.A(a),
    .Y(b));
 BUFx2_ASAP7_75t_R u_third (.A(b),
    .Y(c));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
    .D(c),
    .QN(q));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
