// A top with two copies of a small partition, each with its own clock buffers, flops and SRAM,
// and two flops of its own on the register clock
module mini_part(clk, d, q);
  input clk;
  input d;
  output q;
  wire ck1, ck2, n1;
  BUFx4_ASAP7_75t_R ckbuf0 (.A(clk), .Y(ck1));
  BUFx4_ASAP7_75t_R ckbuf1 (.A(ck1), .Y(ck2));
  DFFHQNx1_ASAP7_75t_R ff0 (.CLK(ck2), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R ff1 (.CLK(ck2), .D(n1), .QN(q));
  fakeram_256x128 u_ram (.clk(ck2), .ce_in(d), .we_in(n1));
endmodule

module mini_top(clk, reg_clk, d, q0, q1, q2, q3, q4);
  input clk;
  input reg_clk;
  input d;
  output q0, q1, q2, q3, q4;
  wire tk1, tk2, rk1, rk2;
  BUFx4_ASAP7_75t_R topbuf0 (.A(clk), .Y(tk1));
  BUFx4_ASAP7_75t_R topbuf1 (.A(tk1), .Y(tk2));
  BUFx4_ASAP7_75t_R topbuf2 (.A(tk2), .Y(tk3));
  DFFHQNx1_ASAP7_75t_R top_ff (.CLK(tk3), .D(d), .QN(q2));
  BUFx4_ASAP7_75t_R regbuf0 (.A(reg_clk), .Y(rk1));
  BUFx4_ASAP7_75t_R regbuf1 (.A(rk1), .Y(rk2));
  DFFHQNx1_ASAP7_75t_R reg_ff0 (.CLK(rk1), .D(d), .QN(q3));
  DFFHQNx1_ASAP7_75t_R reg_ff1 (.CLK(rk2), .D(d), .QN(q4));
  mini_part u_part0 (.clk(tk2), .d(d), .q(q0));
  mini_part u_part1 (.clk(tk2), .d(d), .q(q1));
endmodule
