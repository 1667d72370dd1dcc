# Top placement: the partitions as macros, scan, timing-driven placement and repair at SS
source flow/common/read.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

source flow/emt_top/floorplan.tcl
source flow/common/scan_swap.tcl

# first placement, for the chain order
global_placement -density 0.65
set scan_chains {clk {14} reg_clk {15}}
source flow/common/scan_stitch.tcl

# Timing-driven placement from the first one's places. From a fresh start, the spreading
# carried the reorder buffers into the north bay, 170 um from their pins.
global_placement -timing_driven -skip_initial_place -density 0.65

# Bank 3's read-back input is tied off. Each of its pins gets a tie of its own in the strip
# east of the bank, in place of one tie that would fan out over the bank's whole height.
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation 0.5 $tie
}
estimate_parasitics -placement
repair_design
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup
detailed_placement
check_placement

# reports and the placed design
set macro_kind "partitions"
source flow/common/place_report.tcl
