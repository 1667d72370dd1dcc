# Bank placement: floorplan, scan, timing-driven placement and repair, at the slow corner
source flow/common/read.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

source flow/emt_bank/floorplan.tcl
source flow/common/scan_swap.tcl

# The halos and channel blockages around the SRAMs leave about 70% of the free area to the
# cells, so the target density sits above that with room for repair.
set density 0.80

# first placement, for the chain order
global_placement -density $density
set scan_chains {clk {0 1}}
source flow/common/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup
detailed_placement
check_placement

# reports and the placed design
set macro_kind "SRAMs"
source flow/common/place_report.tcl
