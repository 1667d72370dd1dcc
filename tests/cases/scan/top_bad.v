module mini_top (clk,
    rst_n,
    scan_en,
    din,
    dout,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] din;
 output [1:0] dout;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire clk_part1;
 wire si0;
 wire so1;
 wire t0;
 wire t1;
 wire [1:0] part1_out;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(si0));
 mini_part u_part0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .din({din[1],
    din[0]}),
    .dout(dout[0]),
    .scan_in({scan_in[1],
    si0}),
    .scan_out({so1,
    scan_out[0]}));
 INVx1_ASAP7_75t_R rebuffer1 (.A(scan_out[0]),
    .Y(scan_out[1]));
 BUFx4_ASAP7_75t_R clkbuf_1_clk (.A(clk),
    .Y(clk_part1));
 mini_part u_part1 (.clk(clk_part1),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .din(din[3:2]),
    .dout(dout[1]),
    .scan_in(scan_in[3:2]),
    .scan_out(part1_out));
 SDFHx1_ASAP7_75t_R \u_top.flag[0]$_DFF_P_  (.CLK(clk),
    .D(din[0]),
    .QN(t0),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_top.flag[1]$_DFF_P_  (.CLK(clk),
    .D(t0),
    .QN(t1),
    .SE(scan_en),
    .SI(t0));
 assign scan_out[2] = part1_out[0];
 assign scan_out[3] = part1_out[1];
 assign scan_out[4] = t1;
endmodule
