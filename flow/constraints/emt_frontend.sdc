# Front-end partition constraints; SIGNOFF_MODE picks func or shift, and the flow runs without it
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clocks
set core_period [expr {$mode eq "shift" ? 10000.0 : 943.0}]
set register_period [expr {$mode eq "shift" ? 10000.0 : 4000.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Before the tree is built, both clocks stand at the partition's latency budget of 250 ps at
# SS, so that the port budgets below count from the registers as they will after the tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 250 [get_clocks {clk reg_clk}]
}

# Crossings between the clocks pass synchronizers and the two-clock queue. Each is bounded
# to one core period, which keeps the bits of a Gray pointer within a period of each other.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound from the register clock to the core clock
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks have no phase relation, so hold is not checked across them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# likewise from the register clock to the core clock
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# scan enable
if {$mode eq "func"} {
    # Functional mode holds the scan muxes on their data inputs.
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves the enable free, so that its tree to every scan flop's select pin and
# every clock gate's test pin is timed from the pin, and both the shift and the capture paths.
if {$mode eq "shift"} {
    # The enable reaches both clocks' flops from one pin, so half of its paths would fall under
    # the crossing bound above, which its 3 ns outside can never meet. Every path from it gets
    # one shift period from the launch instead, without the clocks' insertion, and keeps its
    # hold check within a clock.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets. Every port is registered next to its pin, and a path between levels gives 20%
# of its clock's period to each partition, 45% to the top and holds 15% back, so the outside
# of the front-end takes 80% (754 ps of the core clock, 3200 ps of the register clock). In
# shift mode every port has 3 ns outside.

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
set core_ref [at_mean_arrival clk]
set register_ref [at_mean_arrival reg_clk]
set core_outside [expr {$mode eq "shift" ? 3000.0 : 0.80 * $core_period}]
set register_outside [expr {$mode eq "shift" ? 3000.0 : 0.80 * $register_period}]

# lookups from the west pins, release pulses from the reorder buffers
set_input_delay {*}$core_ref -max $core_outside [get_ports {lkp*_valid lkp*_key* lkp*_tag* rel*}]
set_input_delay {*}$core_ref -min $hold_in [get_ports {lkp*_valid lkp*_key* lkp*_tag* rel*}]
set_output_delay {*}$core_ref -max $core_outside [get_ports lkp*_ready]
set_output_delay {*}$core_ref -min $hold_out [get_ports lkp*_ready]

# bank requests, north edge
set_output_delay {*}$core_ref -max $core_outside [get_ports bank*_req_*]
set_output_delay {*}$core_ref -min $hold_out [get_ports bank*_req_*]

# read-back from bank 0, east edge
set_input_delay {*}$core_ref -max $core_outside [get_ports rb_*]
set_input_delay {*}$core_ref -min $hold_in [get_ports rb_*]

# command queue and status, register clock
set_input_delay {*}$register_ref -max $register_outside [get_ports {cmd_valid cmd_last cmd_data*}]
set_input_delay {*}$register_ref -min $hold_in [get_ports {cmd_valid cmd_last cmd_data*}]
set_output_delay {*}$register_ref -max $register_outside [get_ports {cmd_space* cmd_flushing cmd_pushed* cmd_completed* cmd_result* cmd_status* raw_rdata*}]
set_output_delay {*}$register_ref -min $hold_out [get_ports {cmd_space* cmd_flushing cmd_pushed* cmd_completed* cmd_result* cmd_status* raw_rdata*}]

# resets, each in its own domain
set_input_delay {*}$core_ref -max $core_outside [get_ports rst_n]
set_input_delay {*}$core_ref -min $hold_in [get_ports rst_n]
set_input_delay {*}$register_ref -max $register_outside [get_ports reg_rst_n]
set_input_delay {*}$register_ref -min $hold_in [get_ports reg_rst_n]

# Scan: chain 5 is the register clock's, the others the core clock's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_ref -max $core_outside $core_scan_in
set_input_delay {*}$core_ref -min $hold_in $core_scan_in
set_input_delay {*}$register_ref -max $register_outside [get_ports scan_in[5]]
set_input_delay {*}$register_ref -min $hold_in [get_ports scan_in[5]]
set_output_delay {*}$core_ref -max $core_outside $core_scan_out
set_output_delay {*}$core_ref -min $hold_out $core_scan_out
set_output_delay {*}$register_ref -max $register_outside [get_ports scan_out[5]]
set_output_delay {*}$register_ref -min $hold_out [get_ports scan_out[5]]

# The scan enable reaches both clocks' flops and changes only while they run at the shift
# rate, so in the flow it has whole periods for its buffer tree.
set core_enable [expr {$mode eq "flow" ? 0.0 : $core_outside}]
set register_enable [expr {$mode eq "flow" ? 0.0 : $register_outside}]
set_input_delay {*}$core_ref -max $core_enable [get_ports scan_en]
set_input_delay {*}$core_ref -min [expr {min($hold_in, $core_enable)}] [get_ports scan_en]
set_input_delay {*}$register_ref -max $register_enable -add_delay [get_ports scan_en]
set_input_delay {*}$register_ref -min [expr {min($hold_in, $register_enable)}] -add_delay [get_ports scan_en]
