# Scan flops: each DFFHQN becomes the SDFH of the same drive and threshold under the same name,
# its scan enable on the scan_en port. Its scan input is joined when the chains are stitched.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend plain_flops [list $inst [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    }
}

foreach pair $plain_flops {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
}
global_connect
puts "scan: [llength $plain_flops] flops swapped to scan flops"
