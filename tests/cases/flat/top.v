// Two copies of a small partition under a top whose own flops sit as deep in the tree
module mini_top(clk, d, out0, out1);
  input clk;
  input d;
  output out0, out1;
  wire tk1, tk2, tk3, tk4, nd, q0, q1;
  BUFx4_ASAP7_75t_R topbuf0 (.A(clk), .Y(tk1));
  BUFx4_ASAP7_75t_R topbuf1 (.A(tk1), .Y(tk2));
  BUFx4_ASAP7_75t_R topbuf2 (.A(tk2), .Y(tk3));
  BUFx4_ASAP7_75t_R topbuf3 (.A(tk3), .Y(tk4));
  DFFHQNx1_ASAP7_75t_R top_in (.CLK(tk4), .D(d), .QN(nd));
  mini_part u_part0 (.clk(tk2), .d(nd), .q(q0));
  mini_part u_part1 (.clk(tk2), .d(nd), .q(q1));
  DFFHQNx1_ASAP7_75t_R top_out0 (.CLK(tk4), .D(q0), .QN(out0));
  DFFHQNx1_ASAP7_75t_R top_out1 (.CLK(tk4), .D(q1), .QN(out1));
endmodule
