# Flat emt_top from the hand-off set in OpenSTA, in one mode at one corner
#
#   MODE=func CORNER=SS LIB_FILES="..." sta load_flat.tcl
#
# LIB_FILES lists the ASAP7 cell Liberty files of the corner and the SRAMs' Liberty files
# (fakeram_256x128, fakeram7_256x34, fakeram7_256x32, fakeregfile_64x64). MODE is func or
# shift, CORNER is SS or FF. Once loaded, report_checks and report_tns time the whole design.

set flat_dir [file dirname [file normalize [info script]]]
set handoff_dir [file dirname $flat_dir]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The kit's cells have timing groups from output pins, which the reader skips.
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

read_verilog $flat_dir/emt_top_flat.v
link_design emt_top

# The top's parasitics go first, because the partitions' nets join the top's at their ports
# only when the top's network is there already. Each bank instance reads the one bank SPEF.
read_spef $flat_dir/emt_top_$corner.spef
read_spef -path u_frontend $handoff_dir/emt_frontend/emt_frontend_$corner.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $handoff_dir/emt_bank/emt_bank_$corner.spef
}

# The port budgets count from a register clock pin near the mean clock arrival, which is not
# the same pin at SS and FF, so each corner has its own constraints.
read_sdc $flat_dir/emt_top_${mode}_$corner.sdc
