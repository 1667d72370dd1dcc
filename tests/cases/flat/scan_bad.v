// The same, with the gate's test pin behind a long chain of delay cells and one select pin on d
module scan_top(clk, scan_en, d, si, q);
  input clk;
  input scan_en;
  input d;
  input si;
  output q;
  wire ck1, gck, se, se1, se2, se3, se4, se5, se6, en, n1;
  BUFx4_ASAP7_75t_R ckbuf0 (.A(clk), .Y(ck1));
  BUFx4_ASAP7_75t_R sebuf0 (.A(scan_en), .Y(se));
  HB4xp67_ASAP7_75t_R sedly1 (.A(se), .Y(se1));
  HB4xp67_ASAP7_75t_R sedly2 (.A(se1), .Y(se2));
  HB4xp67_ASAP7_75t_R sedly3 (.A(se2), .Y(se3));
  HB4xp67_ASAP7_75t_R sedly4 (.A(se3), .Y(se4));
  HB4xp67_ASAP7_75t_R sedly5 (.A(se4), .Y(se5));
  HB4xp67_ASAP7_75t_R sedly6 (.A(se5), .Y(se6));
  SDFHx1_ASAP7_75t_R ff_en (.CLK(ck1), .D(d), .SE(se), .SI(si), .QN(en));
  ICGx2_ASAP7_75t_R gate0 (.CLK(ck1), .ENA(en), .SE(se6), .GCLK(gck));
  SDFHx1_ASAP7_75t_R ff_mid (.CLK(gck), .D(en), .SE(se), .SI(en), .QN(n1));
  SDFHx1_ASAP7_75t_R ff_out (.CLK(gck), .D(n1), .SE(d), .SI(n1), .QN(q));
endmodule
