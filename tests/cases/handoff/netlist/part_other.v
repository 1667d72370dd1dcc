// Another level's netlist with a module of the same name and a different body
module case_part (clk, d, q);
  input clk;
  input d;
  output q;
  BUFx2_ASAP7_75t_R u_buf0 (.A(d), .Y(q));
endmodule
