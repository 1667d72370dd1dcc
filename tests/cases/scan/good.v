module mini_scan (clk,
    reg_clk,
    rst_n,
    scan_en,
    din,
    dout,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input scan_en;
 input [3:0] din;
 output dout;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire reg_clk_leaf;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire r0;
 wire r1;
 wire r2;
 wire r3;
 wire si0;
 wire si2;
 wire si3;
 wire so0;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx4_ASAP7_75t_R clkbuf_0_reg_clk (.A(reg_clk),
    .Y(reg_clk_leaf));
 AND2x2_ASAP7_75t_R _1_ (.A(din[0]),
    .B(rst_n),
    .Y(d0));
 AND2x2_ASAP7_75t_R _2_ (.A(din[1]),
    .B(rst_n),
    .Y(d1));
 AND2x2_ASAP7_75t_L _3_ (.A(din[2]),
    .B(rst_n),
    .Y(d2));
 AND2x2_ASAP7_75t_SL _4_ (.A(din[3]),
    .B(rst_n),
    .Y(d3));
 XOR2x1_ASAP7_75t_R _5_ (.A(q5),
    .B(r3),
    .Y(dout));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d0),
    .QN(q0),
    .SE(scan_en),
    .SI(si0));
 SDFHx1_ASAP7_75t_R \u_core.state[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(d1),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 HB1xp67_ASAP7_75t_R hold1 (.A(q1),
    .Y(si2));
 SDFHx1_ASAP7_75t_L \u_core.state[2]$_DFF_P_  (.CLK(clk_leaf),
    .D(d2),
    .QN(q2),
    .SE(scan_en),
    .SI(si2));
 INVx1_ASAP7_75t_R rebuffer2 (.A(q2),
    .Y(si3));
 SDFHx2_ASAP7_75t_L \u_core.state[3]$_DFF_P_  (.CLK(clk_leaf),
    .D(d3),
    .QN(q3),
    .SE(scan_en),
    .SI(si3));
 SDFHx1_ASAP7_75t_SL \u_core.count[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(q1),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 SDFHx1_ASAP7_75t_R \u_core.count[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(q4),
    .QN(q5),
    .SE(scan_en),
    .SI(q4));
 BUFx2_ASAP7_75t_R output1 (.A(q5),
    .Y(so0));
 SDFHx2_ASAP7_75t_SL \u_regs.ctrl[0]$_DFF_P_  (.CLK(reg_clk_leaf),
    .D(d0),
    .QN(r0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx2_ASAP7_75t_SL \u_regs.ctrl[1]$_DFF_P_  (.CLK(reg_clk_leaf),
    .D(r0),
    .QN(r1),
    .SE(scan_en),
    .SI(r0));
 SDFHx2_ASAP7_75t_SL \u_regs.ctrl[2]$_DFF_P_  (.CLK(reg_clk_leaf),
    .D(r1),
    .QN(r2),
    .SE(scan_en),
    .SI(r1));
 SDFHx2_ASAP7_75t_SL \u_regs.ctrl[3]$_DFF_P_  (.CLK(reg_clk_leaf),
    .D(r2),
    .QN(r3),
    .SE(scan_en),
    .SI(r2));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 assign scan_out[0] = so0;
 assign scan_out[1] = r3;
endmodule
