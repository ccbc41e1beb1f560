module eco_small(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire d;
  wire q_first;
  wire q_second;
  NOR2xp33_ASAP7_75t_R gate_or (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_L \first_q$_DFF_P_  (.CLK(clk), .D(d), .QN(q_first));
  DFFHQNx1_ASAP7_75t_L \second_q$_DFF_P_  (.CLK(clk), .D(q_first), .QN(q_second));
  INVx1_ASAP7_75t_R gate_out (.A(q_second), .Y(y));
endmodule
