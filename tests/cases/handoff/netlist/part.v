// The partition instantiated twice by case_top
module case_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire mid;
  BUFx2_ASAP7_75t_R u_buf0 (.A(d), .Y(mid));
  BUFx2_ASAP7_75t_R u_buf1 (.A(mid), .Y(q));
endmodule
