// Scan flops on the free clock and behind a clock gate, with the scan enable through one buffer
module scan_top(clk, scan_en, d, si, q);
  input clk;
  input scan_en;
  input d;
  input si;
  output q;
  wire ck1, gck, se, en, n1;
  BUFx4_ASAP7_75t_R ckbuf0 (.A(clk), .Y(ck1));
  BUFx4_ASAP7_75t_R sebuf0 (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R ff_en (.CLK(ck1), .D(d), .SE(se), .SI(si), .QN(en));
  ICGx2_ASAP7_75t_R gate0 (.CLK(ck1), .ENA(en), .SE(se), .GCLK(gck));
  SDFHx1_ASAP7_75t_R ff_mid (.CLK(gck), .D(en), .SE(se), .SI(en), .QN(n1));
  SDFHx1_ASAP7_75t_R ff_out (.CLK(gck), .D(n1), .SE(se), .SI(n1), .QN(q));
endmodule
