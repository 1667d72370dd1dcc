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

# Spare cells for metal-only fixes, one cluster in each 20 um square of logic and four more at
# the compare stage's response register. Only the four carry a flop: flops out among the others
# widened the tree's spread at FF and drew more hold cells. With their ties the spares take under
# 1% of the cell area, since the frozen outline leaves the bank little room under its
# utilization band.
set spare_pitch 20.0
set spare_least_cells 150
set spare_mix {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
set spare_focus [list [list {u_compare.rsp_*} 4 [concat $spare_mix SDFHx1_ASAP7_75t_R]]]
source flow/common/spare_cells.tcl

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
