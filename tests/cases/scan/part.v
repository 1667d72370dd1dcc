module mini_part (clk,
    rst_n,
    scan_en,
    din,
    dout,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] din;
 output dout;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire d0;
 wire d1;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire si1;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 AND2x2_ASAP7_75t_R _1_ (.A(din[0]),
    .B(rst_n),
    .Y(d0));
 AND2x2_ASAP7_75t_L _2_ (.A(din[1]),
    .B(rst_n),
    .Y(d1));
 XOR2x1_ASAP7_75t_R _3_ (.A(a2),
    .B(b1),
    .Y(dout));
 SDFHx1_ASAP7_75t_R \u_data.word[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d0),
    .QN(a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_data.word[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(a0),
    .QN(a1),
    .SE(scan_en),
    .SI(a0));
 SDFHx1_ASAP7_75t_SL \u_data.word[2]$_DFF_P_  (.CLK(clk_leaf),
    .D(a1),
    .QN(a2),
    .SE(scan_en),
    .SI(a1));
 INVx1_ASAP7_75t_R rebuffer1 (.A(scan_in[1]),
    .Y(si1));
 SDFHx1_ASAP7_75t_L \u_ctrl.state[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d1),
    .QN(b0),
    .SE(scan_en),
    .SI(si1));
 SDFHx2_ASAP7_75t_L \u_ctrl.state[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(b0),
    .QN(b1),
    .SE(scan_en),
    .SI(b0));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 assign scan_out[0] = a2;
 assign scan_out[1] = b1;
endmodule
