// A top with two copies of a small partition, each with its own clock buffers, flops and SRAM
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

module mini_top(clk, d, q0, q1, q2);
  input clk;
  input d;
  output q0, q1, q2;
  wire tk1, tk2;
  BUFx4_ASAP7_75t_R topbuf0 (.A(clk), .Y(tk1));
  BUFx4_ASAP7_75t_R topbuf1 (.A(tk1), .Y(tk2));
  BUFx4_ASAP7_75t_R topbuf2 (.A(tk2), .Y(tk3));
  DFFHQNx1_ASAP7_75t_R top_ff (.CLK(tk3), .D(d), .QN(q2));
  mini_part u_part0 (.clk(tk2), .d(d), .q(q0));
  mini_part u_part1 (.clk(tk2), .d(d), .q(q1));
endmodule
