# Root delay of the core clock. The partitions' clock pins must see the clock at the top's share
# of 270 ps after the pin, late at SS, and the tree reaches them sooner. SLVT buffers go in next
# to the port, one at a time, while the middle of the pins' spread stays within 4 ps of the
# share, and then the tree's root and these buffers take slower threshold flavours where that
# brings the middle nearer. One buffer moves the pins by about 20 ps, and the front-end's pin
# stands about 20 ps after the banks' because its own tree is that much shorter, so the middle
# is set to a few ps. The caller sets share, the middle to aim at, and update, the command that
# brings the wires up to date after each change.

# the buffers between the port and the tree, from the port on, and the tree's root
set root_chain {}
set net [get_nets clk]
while {1} {
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    lappend root_chain $cell
    if {![string match clk_delay_* [get_name $cell]]} break
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
unset_dont_touch $root_chain

set added {}
while {[pin_middle] < $share - 4.0 && [llength $root_chain] < 12} {
    set name clk_delay_[llength $root_chain]
    set cell [insert_buffer -net clk -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name $name -net_name ${name}_net]
    detailed_placement
    eval $update
    if {[pin_middle] > $share + 4.0} {
        remove_buffers $cell
        detailed_placement
        eval $update
        break
    }
    set root_chain [linsert $root_chain 0 $cell]
    lappend added $cell
}

foreach cell [lreverse $root_chain] {
    foreach flavour {L R} {
        set before [pin_middle]
        if {abs($before - $share) <= 4.0} break
        set previous [get_property $cell ref_name]
        replace_cell $cell [regsub {_[A-Z]+$} $previous _$flavour]
        eval $update
        if {abs([pin_middle] - $share) >= abs($before - $share)} {
            replace_cell $cell $previous
            eval $update
            break
        }
    }
}
set_dont_touch $root_chain
puts [format "root delay: %d cells, %d new, partition clock pins at %.1f ps in the middle" \
    [expr {[llength $root_chain] - 1}] [llength $added] [pin_middle]]
