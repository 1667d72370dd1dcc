# Clock and ports of the two-partition test top, in ps
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports {q0 q1 q2}]
