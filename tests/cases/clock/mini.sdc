# Clocks and ports of the two-partition test top, in ps
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports {q0 q1 q2}]

# register clock, top flops only
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_output_delay 0 -clock reg_clk [get_ports {q3 q4}]
