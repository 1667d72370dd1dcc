# The clock and the held scan enable of a case top
create_clock -name clk -period 943.0000 [get_ports {clk}]
set_case_analysis 0 [get_ports {scan_en}]
