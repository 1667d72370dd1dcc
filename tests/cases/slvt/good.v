// The same top with the partition on RVT and LVT: 0 of 13 cells SLVT
module mini_part(a, clk, y);
  input a;
  input clk;
  output y;
  wire n1, n2, n3;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \u_reg.q_reg  (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule

module mini_top(a, clk, y0, y1);
  input a;
  input clk;
  output y0, y1;
  wire n0;
  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n0));
  mini_part u_part0 (.a(n0), .clk(clk), .y(y0));
  mini_part u_part1 (.a(n0), .clk(clk), .y(y1));
  INVx1_ASAP7_75t_L u_spare_0 (.A(n0), .Y());
  INVx1_ASAP7_75t_R u_spare_1 (.A(n0), .Y());
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n0), .QN());
  INVx1_ASAP7_75t_R u_spare_2 (.A(n0), .Y());
  fakeram_256x128 u_ram (.clk(clk));
endmodule
