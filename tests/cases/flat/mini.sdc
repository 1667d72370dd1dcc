# Clock, margins and ports of the two-partition test top, in ps
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The input changes late enough that the top's own input flop holds at SS.
set_input_delay 300 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports {out0 out1}]
