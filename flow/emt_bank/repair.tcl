# Setup and hold repair at both corners, behind the tree
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup

# Every input has a hold bound of 0 against the mean arrival and a setup bound of 160 ps, and the
# derates part early and late clock arrivals by over 30 ps at SS, so an input's delay must fall
# in a window a few ps wide at SS. Hold at FF has to fit in it too. SLVT delay cells lose the
# least at SS for what they add at FF (1.7 times, against 1.8 for LVT and 2.0 for RVT), so hold
# repair draws on them alone.
set_dont_use {BUF* HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
unset_dont_use {HB*xp67_ASAP7_75t_SL}
repair_timing -hold -hold_margin 5
unset_dont_use {BUF*}
set_dont_use {HB*xp67_ASAP7_75t_*}
