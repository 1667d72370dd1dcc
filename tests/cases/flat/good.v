// Partition with a two-buffer clock tree, which meets the test top's clock flat
module mini_part(clk, d, q);
  input clk;
  input d;
  output q;
  wire ck1, ck2, n1;
  BUFx4_ASAP7_75t_R ckbuf0 (.A(clk), .Y(ck1));
  BUFx4_ASAP7_75t_R ckbuf1 (.A(ck1), .Y(ck2));
  DFFHQNx1_ASAP7_75t_R ff_in (.CLK(ck2), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R ff_out (.CLK(ck2), .D(n1), .QN(q));
  fakeram_256x128 u_ram (.clk(ck2), .ce_in(n1), .we_in(n1));
endmodule
