# Setup and hold repair at both corners, behind the trees
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup
repair_timing -hold -hold_margin 5
