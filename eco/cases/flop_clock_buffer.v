module tme(a, core_clk, y);
  input a;
  input core_clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  BUFx2_ASAP7_75t_R _000003_ (
    .Y(n3),
    .A(core_clk)
  );
  DFFHQNx1_ASAP7_75t_R \u_match.extra_q$_DFF_P_  (
    .QN(n2),
    .CLK(n3),
    .D(n1)
  );
  NAND2xp5_ASAP7_75t_R _000002_ (
    .Y(n4),
    .A(a),
    .B(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_match.held_q$_DFF_P_  (
    .QN(n1),
    .CLK(core_clk),
    .D(n4)
  );
  INVx1_ASAP7_75t_R _000001_ (
    .Y(y),
    .A(n1)
  );
endmodule
