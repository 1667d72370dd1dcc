# Spare cells and their ties stay as placed: repair, buffering and removal pass them by. Spare
# flops stay free, because the tree builder stops on a flop that it may not touch.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
        $net setDoNotTouch 1
    }
}
