# Top placement: the partitions as macros, scan, timing-driven placement and repair at SS
source flow/common/read.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

source flow/emt_top/floorplan.tcl
source flow/common/scan_swap.tcl

# first placement, for the chain order
global_placement -density 0.65

# Spare cells for metal-only fixes, one cluster in each 25 um square of logic, and richer ones,
# with two flops each, at the reorder buffers' result registers and in the register port. The
# top's logic lies thin along the bays and channels, so a square with 10 cells gets a cluster.
set spare_pitch 25.0
set spare_least_cells 10
set spare_mix {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_focus_mix [concat $spare_mix {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R}]
set spare_focus [list \
    [list {u_rob0.res_*} 2 $spare_focus_mix] \
    [list {u_rob1.res_*} 2 $spare_focus_mix] \
    [list {u_regport.*} 3 $spare_focus_mix]]
source flow/common/spare_cells.tcl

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
