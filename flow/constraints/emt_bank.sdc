# Bank partition constraints; SIGNOFF_MODE picks func or shift, and the flow runs without it
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# core clock
set period [expr {$mode eq "shift" ? 10000.0 : 943.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Before the tree is built, the clock stands at the partition's latency budget of 250 ps at SS,
# so that the port budgets below count from the registers as they will after the tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 250 [get_clocks clk]
}

# scan enable
if {$mode eq "func"} {
    # Functional mode holds the scan muxes on their data inputs.
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves the enable free, so that its tree to every scan flop's select pin and
# every clock gate's test pin is timed from the pin, and both the shift and the capture paths.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets. Every port is registered next to its pin, and a path between partitions gives
# 20% of the period to each partition, 45% to the top and holds 15% back, so the outside of
# the bank takes 80% of the period (754 ps at 943). In shift mode every port has 3 ns outside.

# Hold budget of the partition ports. Every partition output is a register next to its pin and
# a port buffer, so it changes no sooner than a register's clock-to-output after its clock,
# which is at least 21 ps at FF with the early derate in any of the three threshold flavours
# (22.3 ps in the SLVT DFFHQNx1's table, before the buffer). Each partition output therefore
# holds its value until 20 ps after the mean clock arrival, and each input
# counts on that, so the hold fix that the derates on both clock arrivals ask for is shared
# between the two ends of a path instead of falling on the input register alone. The top
# delivers at least the same on every partition input that it drives, which its hold repair
# reads from the partitions' timing views; flat timing across the levels checks the sum.
set hold_in 20.0
set hold_out -20.0

source /opt/signoff/sdc.tcl
set clock_ref [at_mean_arrival clk]
set outside [expr {$mode eq "shift" ? 3000.0 : 0.80 * $period}]

# request, north edge
set_input_delay {*}$clock_ref -max $outside [get_ports req_*]
set_input_delay {*}$clock_ref -min $hold_in [get_ports req_*]

# response, south edge
set_output_delay {*}$clock_ref -max $outside [get_ports rsp_*]
set_output_delay {*}$clock_ref -min $hold_out [get_ports rsp_*]

# read-back chain, in on the east edge and out on the west edge
set_input_delay {*}$clock_ref -max $outside [get_ports rb_in_*]
set_input_delay {*}$clock_ref -min $hold_in [get_ports rb_in_*]
set_output_delay {*}$clock_ref -max $outside [get_ports rb_out_*]
set_output_delay {*}$clock_ref -min $hold_out [get_ports rb_out_*]

# reset and scan
set_input_delay {*}$clock_ref -max $outside [get_ports {rst_n scan_in*}]
set_input_delay {*}$clock_ref -min $hold_in [get_ports {rst_n scan_in*}]
set_output_delay {*}$clock_ref -max $outside [get_ports scan_out*]
set_output_delay {*}$clock_ref -min $hold_out [get_ports scan_out*]

# The scan enable changes only while the clock runs at the shift rate, so in the flow it has
# the whole core period for its buffer tree.
set enable_outside [expr {$mode eq "flow" ? 0.0 : $outside}]
set_input_delay {*}$clock_ref -max $enable_outside [get_ports scan_en]
set_input_delay {*}$clock_ref -min [expr {min($hold_in, $enable_outside)}] [get_ports scan_en]
