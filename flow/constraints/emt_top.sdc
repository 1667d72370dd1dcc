# Top-level constraints; SIGNOFF_MODE picks func or shift, and the flow runs without it
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# clocks
set core_period [expr {$mode eq "shift" ? 10000.0 : 943.0}]
set register_period [expr {$mode eq "shift" ? 10000.0 : 4000.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Before the tree is built, every sink stands at the planned 520 ps. A partition's view
# holds its own 250 ps tree, so its clock pin is then taken at the top's 270 ps share.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 520 [get_clocks {clk reg_clk}]
}

# Crossings between the clocks pass synchronizers. Each is bounded to one core period, which
# keeps the bits of a Gray-coded or held word within a period of each other.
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

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers. In shift mode every port has
# 3 ns outside. Scan pins have no budget in functional mode and take those of their clock's
# functional pins: chains 13 and 15 are on the register clock, the others on the core clock.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set register_ref [at_mean_arrival reg_clk]
if {$mode eq "shift"} {
    set lookup_in 3000
    set result_out 3000
    set register_in 3000
    set register_out 3000
} else {
    set lookup_in 425
    set result_out 380
    set register_in 1600
    set register_out 1600
}
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 14}
set register_chains {13 15}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set register_scan_in [get_ports [lmap chain $register_chains {string cat scan_in\[$chain\]}]]
set register_scan_out [get_ports [lmap chain $register_chains {string cat scan_out\[$chain\]}]]

# lookups in, results out, west edge
set_input_delay {*}$core_ref -max $lookup_in [get_ports {lkp*_valid lkp*_key* lkp*_tag*}]
set_input_delay {*}$core_ref -min 0 [get_ports {lkp*_valid lkp*_key* lkp*_tag*}]
set_output_delay {*}$core_ref -max $result_out [get_ports {lkp*_ready res*}]
set_output_delay {*}$core_ref -min 0 [get_ports {lkp*_ready res*}]

# register port, south edge
set_input_delay {*}$register_ref -max $register_in [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
set_input_delay {*}$register_ref -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
set_output_delay {*}$register_ref -max $register_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_ref -min 0 [get_ports {reg_ack reg_rdata*}]

# core reset
if {$mode eq "shift"} {
    set_input_delay {*}$core_ref -max $lookup_in [get_ports rst_n]
    set_input_delay {*}$core_ref -min 0 [get_ports rst_n]
} else {
    # The core reset pin is asynchronous and is sampled by a two-flop synchronizer. Its path
    # to the first stage is bounded to one core period.
    set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
}
if {$mode eq "func"} {
    # hold has no meaning from an asynchronous pin
    set_false_path -hold -from [get_ports rst_n]
}
if {$mode eq "flow"} {
    # The layout tool counts a path from an unclocked pin as unconstrained, bound or not, so
    # in the flow the pin is launched by the core clock. The bound above still sets its time,
    # and hold is kept, because shift mode times the pin as a scan input behind the tree.
    set_input_delay {*}$core_ref 0 [get_ports rst_n]
}

# scan
set_input_delay {*}$core_ref -max $lookup_in $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_input_delay {*}$register_ref -max $register_in $register_scan_in
set_input_delay {*}$register_ref -min 0 $register_scan_in
set_output_delay {*}$core_ref -max $result_out $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_output_delay {*}$register_ref -max $register_out $register_scan_out
set_output_delay {*}$register_ref -min 0 $register_scan_out

# The scan enable reaches both clocks' flops and changes only while they run at the shift
# rate, so in the flow it has whole periods for its buffer tree.
set core_enable [expr {$mode eq "flow" ? 0.0 : $lookup_in}]
set register_enable [expr {$mode eq "flow" ? 0.0 : $register_in}]
set_input_delay {*}$core_ref -max $core_enable [get_ports scan_en]
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
set_input_delay {*}$register_ref -max $register_enable -add_delay [get_ports scan_en]
set_input_delay {*}$register_ref -min 0 -add_delay [get_ports scan_en]
if {$mode eq "flow"} {
    # The partitions' views time their own enable trees from the pin, and inside them the enable
    # also reaches every clock gate's test pin, whose check counts from the gate's early clock.
    # With the top's tree that takes more than the crossing bound of one core period that covers
    # the register clock's delay, so the flow leaves the enable's setup to the shift mode that
    # sign-off times and keeps its hold.
    set_false_path -setup -from [get_ports scan_en]
}
