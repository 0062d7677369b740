module tme(a, core_clk, y);
  input a;
  input core_clk;
  output y;
  wire n1;
  DFFHQNx1_ASAP7_75t_R \u_match.held_q$_DFF_P_  (
    .QN(n1),
    .CLK(core_clk),
    .D(a)
  );
  INVx1_ASAP7_75t_R _000001_ (
    .Y(y),
    .A(n1)
  );
endmodule
