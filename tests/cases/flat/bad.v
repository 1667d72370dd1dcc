// Partition with a six-buffer clock tree and a long path inside, which misses hold from the top and setup
module mini_part(clk, d, q);
  input clk;
  input d;
  output q;
  wire ck1, ck2, ck3, ck4, ck5, ck6, m1, m2, m3, m4, m5, m6, m7, m8, m9, m10, m11, m12, n1;
  BUFx4_ASAP7_75t_R ckbuf0 (.A(clk), .Y(ck1));
  BUFx4_ASAP7_75t_R ckbuf1 (.A(ck1), .Y(ck2));
  BUFx4_ASAP7_75t_R ckbuf2 (.A(ck2), .Y(ck3));
  BUFx4_ASAP7_75t_R ckbuf3 (.A(ck3), .Y(ck4));
  BUFx4_ASAP7_75t_R ckbuf4 (.A(ck4), .Y(ck5));
  BUFx4_ASAP7_75t_R ckbuf5 (.A(ck5), .Y(ck6));
  DFFHQNx1_ASAP7_75t_R ff_in (.CLK(ck6), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R dbuf0 (.A(n1), .Y(m1));
  BUFx2_ASAP7_75t_R dbuf1 (.A(m1), .Y(m2));
  BUFx2_ASAP7_75t_R dbuf2 (.A(m2), .Y(m3));
  BUFx2_ASAP7_75t_R dbuf3 (.A(m3), .Y(m4));
  BUFx2_ASAP7_75t_R dbuf4 (.A(m4), .Y(m5));
  BUFx2_ASAP7_75t_R dbuf5 (.A(m5), .Y(m6));
  BUFx2_ASAP7_75t_R dbuf6 (.A(m6), .Y(m7));
  BUFx2_ASAP7_75t_R dbuf7 (.A(m7), .Y(m8));
  BUFx2_ASAP7_75t_R dbuf8 (.A(m8), .Y(m9));
  BUFx2_ASAP7_75t_R dbuf9 (.A(m9), .Y(m10));
  BUFx2_ASAP7_75t_R dbuf10 (.A(m10), .Y(m11));
  BUFx2_ASAP7_75t_R dbuf11 (.A(m11), .Y(m12));
  DFFHQNx1_ASAP7_75t_R ff_out (.CLK(ck6), .D(m12), .QN(q));
  fakeram_256x128 u_ram (.clk(ck6), .ce_in(n1), .we_in(n1));
endmodule
