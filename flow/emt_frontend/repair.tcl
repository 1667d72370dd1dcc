# Setup and hold repair at both corners, behind the trees
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
if {[info exists ::env(LEVEL_REPAIR_TCL)]} {
    source $::env(LEVEL_REPAIR_TCL)
}
repair_timing -setup

# Hold is met first, because the top cannot mend it. Hold repair draws on SLVT delay cells
# alone, which lose the least at SS for what they add at FF. The port buffers keep their size:
# made delay cells, they drove the wire to their register with up to 90 ps of slew, and its
# setup time at SS grew by 20 ps.
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
set_dont_use {BUF* HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
unset_dont_use {HB*xp67_ASAP7_75t_SL}
repair_timing -hold -hold_margin 2 -allow_setup_violations
unset_dont_touch $port_buffers
unset_dont_use {BUF*}
set_dont_use {HB*xp67_ASAP7_75t_*}
