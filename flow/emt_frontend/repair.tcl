# Setup and hold repair at both corners, behind the trees
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
if {[info exists ::env(LEVEL_REPAIR_TCL)]} {
    source $::env(LEVEL_REPAIR_TCL)
}
repair_timing -setup

# The core clock's inputs have a setup bound of 160 ps and a hold bound of 0 against the mean
# arrival. The clock's early and late arrivals at SS lie about 33 ps apart, at the reference
# register and again at the capturing one, so after the flops' setup and hold times no delay
# meets both at SS, and hold at FF asks for more. Hold is met first, because the top cannot mend
# it, and the setup shortfall stays on those inputs. Hold repair draws on SLVT delay cells alone,
# which lose the least at SS for what they add at FF.
set_dont_use {BUF* HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
unset_dont_use {HB*xp67_ASAP7_75t_SL}
repair_timing -hold -hold_margin 5 -allow_setup_violations
unset_dont_use {BUF*}
set_dont_use {HB*xp67_ASAP7_75t_*}
