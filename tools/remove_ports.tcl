# tclsh tools/remove_ports.tcl NETLIST COPY PORT..
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Each named output leaves the module's port list and is declared as a wire, so that its driver
# and the assigns to it stay as they were.
set open [string first "(" $text]
set close [string first ");" $text]
set names [lmap name [split [string range $text $open+1 $close-1] ,] {string trim $name}]
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "remove_ports: $source has no port $port"
        exit 1
    }
    set names [lreplace $names $index $index]
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
        puts stderr "remove_ports: $source declares no output $port"
        exit 1
    }
}
set text "[string range $text 0 $open][join $names ",\n    "][string range $text $close end]"

set file [open $target w]
puts -nonewline $file $text
close $file
