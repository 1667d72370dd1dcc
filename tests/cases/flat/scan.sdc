# Clock and ports of the scan test top, in ps; shift mode leaves scan_en free
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$::env(SIGNOFF_MODE) eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
set_input_delay 150 -clock clk [get_ports {scan_en d si}]
set_output_delay 0 -clock clk [get_ports q]
