# Timing view of the routed top for the chip, at one corner, in functional mode, written by the
# partitions' script
source flow/common/timing_view.tcl

# Each partition's view names its corner in its library, so a view of another corner stops here.
foreach partition {emt_bank emt_frontend} {
    if {![llength [get_libs -quiet ${partition}_$corner]]} {
        error "no $corner view of $partition among [get_full_name [get_libs *]]"
    }
}

# The port budgets count from the register whose clock arrival is nearest the mean, which the
# constraints picked as they were read. Its early and late arrival at this corner go to the
# chip's constraints, whose ports are timed against the view's clock pins.
set arrivals [open $::env(ARRIVALS) w]
puts $arrivals "# corner clock register early late mean, in ps from the clock pin"
foreach clock {clk reg_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    puts $arrivals [format "%s %s %s %.3f %.3f %.3f" $corner $clock [get_full_name $pin] $early $late \
        [mean_clock_arrival $clock]]
}
close $arrivals
