# A bank's constraints as the timer writes them, cut down to a few ports
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 28.0000 clk
set_clock_uncertainty -hold 10.0000 clk
set_clock_latency 250.0000 [get_clocks {clk}]
set_input_delay 20.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {req_addr[0]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {req_addr[0]}]
set_input_delay 20.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {req_addr[1]}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {req_addr[1]}]
set_input_delay 20.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_en}]
set_output_delay -20.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {rsp_hit}]
set_output_delay 3000.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rsp_hit}]
