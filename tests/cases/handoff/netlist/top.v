// A top with two copies of one partition
module case_top (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire nd;
  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(nd));
  case_part u_part0 (.clk(clk), .d(nd), .q(q0));
  case_part u_part1 (.clk(clk), .d(nd), .q(q1));
endmodule
