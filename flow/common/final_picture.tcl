# Final layout of one level with its clock gates, spare cells and ECO cells marked
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]

# ECO cells
set eco_names {}
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set handle [open $::env(ECO_CELLS)]
    foreach line [split [read $handle] "\n"] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} {
            lappend eco_names $name
        }
    }
    close $handle
}
set eco_cells {}
foreach name $eco_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO cell $name of $::env(ECO_CELLS) is not in $::env(DEF_FILE)"
    }
    dict set eco_cells [$inst getName] $inst
}

# marks and macros
set clock_gates {}
set spares {}
set spare_ties 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        if {[string match *_tie [$inst getName]]} {
            incr spare_ties
        }
    } elseif {[string match ICG*_ASAP7* [$master getName]]} {
        lappend clock_gates $inst
    }
}
puts "picture: [llength $clock_gates] clock gates, [expr {[llength $spares] - $spare_ties}] spare cells,\
 $spare_ties spare ties, [dict size $eco_cells] ECO cells, [llength $macros] macros"

# Each macro is named by the shortest tail of its path that no other macro shares.
proc macro_path {inst} {
    set path [split [string map {\\ ""} [$inst getName]] .]
    if {[lindex $path end] eq "u_macro" && [llength $path] > 1} {
        set path [lrange $path 0 end-1]
    }
    return $path
}

proc macro_label {inst macros} {
    set path [macro_path $inst]
    for {set depth 1} {$depth < [llength $path]} {incr depth} {
        set tail [lrange $path end-[expr {$depth - 1}] end]
        set shared 0
        foreach other $macros {
            if {$other ne $inst && [lrange [macro_path $other] end-[expr {$depth - 1}] end] eq $tail} {
                set shared 1
                break
            }
        }
        if {!$shared} {
            return $tail
        }
    }
    return $path
}

# picture size
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 640}]
set resolution [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0) / double($pixels)}]
set margin_px 8

# Label sizes are in points and stay the same in pixels whatever the resolution, so the heading
# and legend are laid out in pixels. A character is taken as 0.75 of its size in points wide.
set heading_size 11
set legend_size 8
set line_px(heading) [expr {round($heading_size * 1.6)}]
set line_px(legend) [expr {round($legend_size * 1.7)}]

set heading [list $level]
if {[info exists ::env(RELEASE)] && $::env(RELEASE) ne ""} {
    lappend heading $::env(RELEASE)
}
if {$::env(COMMIT) eq ""} {
    error "picture of $level: no commit given for the heading"
}
lappend heading "commit $::env(COMMIT)"
set heading [join $heading ", "]

proc count_text {count} {
    return [expr {$count == 0 ? "none" : $count}]
}
set gate_colour "#30c8ff"
set spare_colour "#ffa020"
set eco_colour "#ff30ff"
set note_colour "#c0c0c0"
set spare_text "[count_text [expr {[llength $spares] - $spare_ties}]], ties: [count_text $spare_ties]"
set eco_text [expr {$eco_names eq "" ? "no list" : [count_text [dict size $eco_cells]]}]
set legend [list \
    [list "\u25b2 clock gates: [count_text [llength $clock_gates]]" $gate_colour] \
    [list "\u25a0 spare cells: $spare_text" $spare_colour] \
    [list "\u25cf ECO cells: $eco_text" $eco_colour]]
if {$level eq "emt_top"} {
    lappend legend [list "partitions drawn as abstracts, their cells not shown" $note_colour]
}
lappend legend [list "standard cells grey, fill and tap cells not shown" $note_colour]

# A picture narrower than its text is widened, with the die in the middle.
proc text_px {text size} {
    return [expr {[string length $text] * 0.75 * $size}]
}
set die_px [expr {($die_x1 - $die_x0) / $resolution}]
set text_width [text_px $heading $heading_size]
foreach item $legend {
    set text_width [expr {max($text_width, [text_px [lindex $item 0] $legend_size])}]
}
set width_px [expr {round(max($die_px, $text_width)) + 2 * $margin_px}]
set side_px [expr {($width_px - $die_px) / 2}]

# legend items packed into lines of the picture's width
set legend_lines {}
set line {}
set line_width 0
foreach item $legend {
    set item_width [text_px "[lindex $item 0]   " $legend_size]
    if {$line ne "" && $line_width + $item_width > $width_px - 2 * $margin_px} {
        lappend legend_lines $line
        set line {}
        set line_width 0
    }
    lappend line [list $line_width {*}$item]
    set line_width [expr {$line_width + $item_width}]
}
lappend legend_lines $line
set band_px [expr {$line_px(heading) + [llength $legend_lines] * $line_px(legend) + $margin_px}]
set height_px [expr {round(($die_y1 - $die_y0) / $resolution) + 2 * $margin_px + $band_px}]

set area_x0 [expr {$die_x0 - $side_px * $resolution}]
set area_y0 [expr {$die_y0 - $margin_px * $resolution}]
set area_x1 [expr {$area_x0 + $width_px * $resolution}]
set area_y1 [expr {$area_y0 + $height_px * $resolution}]
set area [list $area_x0 $area_y0 $area_x1 $area_y1]

# The viewer draws no cell lower than about a pixel, only the outline of the rows, so the cells
# are drawn at a finer scale that the helper averages down.
set cell_scale [expr {max(2, int(ceil($resolution / 0.24)))}]

proc mark {insts symbol colour size} {
    global dbu
    foreach inst $insts {
        set box [$inst getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] \
            [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}] $symbol "center" $colour $size
    }
}

# A macro's name goes in its middle, or above or below where a mark or another name stands.
proc name_macros {} {
    global macros dbu resolution clock_gates spares eco_cells
    set taken {}
    foreach inst [concat $clock_gates $spares [dict values $eco_cells]] {
        set box [$inst getBBox]
        lappend taken [list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu) / $resolution}] \
            [expr {([$box yMin] + [$box yMax]) / (2 * $dbu) / $resolution}] 4 4]
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set lines [macro_label $inst $macros]
        set x [expr {([$box xMin] + [$box xMax]) / (2 * $dbu) / $resolution}]
        set y [expr {([$box yMin] + [$box yMax]) / (2 * $dbu) / $resolution}]
        set half_width [expr {[tcl::mathfunc::max {*}[lmap text $lines {text_px $text 8}]] / 2 + 2}]
        set half_height [expr {[llength $lines] * 6 + 1}]
        foreach shift {0 1 -1 2 -2 3 -3} {
            set centre [expr {$y + $shift * 2 * $half_height}]
            set clear 1
            foreach other $taken {
                lassign $other ox oy ow oh
                if {abs($x - $ox) < $half_width + $ow && abs($centre - $oy) < $half_height + $oh} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                break
            }
        }
        lappend taken [list $x $centre $half_width $half_height]
        set line_y [expr {$centre + ([llength $lines] - 1) * 6}]
        foreach text $lines {
            gui::add_label [expr {$x * $resolution}] [expr {$line_y * $resolution}] $text "center" white 8
            set line_y [expr {$line_y - 12}]
        }
    }
}

# Two images of the same area: the standard cells alone, which the helper dims, and the marks,
# macros and text over black.
proc draw {} {
    global area resolution cell_scale clock_gates spares eco_cells gate_colour spare_colour eco_colour
    global area_x0 area_y1 margin_px line_px heading heading_size legend_lines legend_size

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    save_image -area $area -resolution [expr {$resolution / $cell_scale}] $::env(CELLS_IMAGE)

    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Labels" visible true
    mark $spares "\u25a0" $spare_colour 6
    mark $clock_gates "\u25b2" $gate_colour 8
    mark [dict values $eco_cells] "\u25cf" $eco_colour 10
    name_macros

    set x [expr {$area_x0 + $margin_px * $resolution}]
    set y [expr {$area_y1 - ($margin_px / 2 + $line_px(heading)) * $resolution}]
    gui::add_label $x $y $heading "bottom left" white $heading_size
    foreach line $legend_lines {
        set y [expr {$y - $line_px(legend) * $resolution}]
        foreach item $line {
            lassign $item offset text colour
            gui::add_label [expr {$x + $offset * $resolution}] $y $text "bottom left" $colour $legend_size
        }
    }
    save_image -area $area -resolution $resolution $::env(MARKS_IMAGE)
}

gui::show "draw" false
