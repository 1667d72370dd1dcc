# Front-end placement: floorplan, scan, timing-driven placement and repair, at the slow corner
source flow/common/read.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

source flow/emt_frontend/floorplan.tcl
source flow/common/scan_swap.tcl

# first placement, for the chain order
global_placement -density 0.65

# Spare cells for metal-only fixes, one cluster in each 15 um square of logic and eight more in
# the insert engine
set spare_pitch 15.0
set spare_least_cells 150
set spare_mix {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_focus [list [list {u_engine.*} 8 $spare_mix]]
source flow/common/spare_cells.tcl

set scan_chains {clk {0 1 2 3 4} reg_clk {5}}
source flow/common/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -density 0.65
estimate_parasitics -placement
repair_design
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup
detailed_placement
check_placement

# reports and the placed design
set macro_kind "register files"
source flow/common/place_report.tcl
