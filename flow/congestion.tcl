# congestion of the global routes from their guides: routing demand over free tracks in bins of 4.32 um over M2 to M7,
# for flow/density_map.py, and the M6 tracks that cross the array rows. Sourced by flow/global_route.tcl after
# write_guides; the macros block M1 to M4, and the supply straps block the tracks under them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set bin [expr {round(4.32 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set layers {M2 M3 M4 M5 M6 M7}
set supply_nets [lmap net [$block getNets] { if {[$net isSpecial]} { set net } else continue }]

# overlap of a box with each bin it touches, as {bin dx dy}
proc bins_of {x1 y1 x2 y2} {
    set found {}
    set first_column [expr {max(0, ($x1 - [$::core xMin]) / $::bin)}]
    set last_column [expr {min($::columns - 1, ($x2 - 1 - [$::core xMin]) / $::bin)}]
    set first_row [expr {max(0, ($y1 - [$::core yMin]) / $::bin)}]
    set last_row [expr {min($::rows - 1, ($y2 - 1 - [$::core yMin]) / $::bin)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        set bottom [expr {[$::core yMin] + $row * $::bin}]
        set dy [expr {min($y2, $bottom + $::bin) - max($y1, $bottom)}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set left [expr {[$::core xMin] + $column * $::bin}]
            set dx [expr {min($x2, $left + $::bin) - max($x1, $left)}]
            if {$dx > 0 && $dy > 0} { lappend found [expr {$row * $::columns + $column}] $dx $dy }
        }
    }
    return $found
}

# free track length in each bin (dbu of wire), by layer: all tracks, less the macros and the straps
set free [lrepeat [expr {$columns * $rows}] 0.0]
set used [lrepeat [expr {$columns * $rows}] 0.0]
foreach name $layers {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitch]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    dict set direction $name $horizontal
    dict set layer_pitch $name $pitch
    set total [expr {double($bin) * $bin / $pitch}]
    for {set i 0} {$i < $columns * $rows} {incr i} { lset free $i [expr {[lindex $free $i] + $total}] }
    set blocked {}
    if {$name in {M2 M3 M4}} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { set box [$inst getBBox]; lappend blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
    }
    foreach net $supply_nets {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $name} continue
                # a strap also takes the track on either side
                if {$horizontal} {
                    lappend blocked [$box xMin] [expr {[$box yMin] - $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]
                } else {
                    lappend blocked [expr {[$box xMin] - $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]
                }
            }
        }
    }
    foreach {x1 y1 x2 y2} $blocked {
        foreach {index dx dy} [bins_of $x1 $y1 $x2 $y2] {
            lset free $index [expr {max(0.0, [lindex $free $index] - double($dx) * $dy / $pitch)}]
        }
    }
}

# demand: one track along each guide box on its layer
set channel [open build/dtlb/global_route/dtlb.guide]
set text [read $channel]
close $channel
set m6_boxes {}
foreach {-> x1 y1 x2 y2 name} [regexp -all -inline -line {^(\d+) (\d+) (\d+) (\d+) (M[2-7])$} $text] {
    foreach {index dx dy} [bins_of $x1 $y1 $x2 $y2] {
        set length [expr {[dict get $direction $name] ? $dx : $dy}]
        lset used $index [expr {[lindex $used $index] + $length}]
    }
    if {$name eq "M6"} { lappend m6_boxes $x1 $y1 $x2 $y2 }
}
unset text

file mkdir build/dtlb/global_route
set channel [open build/dtlb/global_route/congestion.csv w]
puts $channel "columns,rows,bin_um"
puts $channel "$columns,$rows,4.32"
set over 0
for {set row 0} {$row < $rows} {incr row} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$row * $columns + $column}]
        set ratio [expr {[lindex $free $index] > 0 ? [lindex $used $index] / [lindex $free $index] : 0.0}]
        if {$ratio > 1.0} { incr over }
        lappend line [format %.3f $ratio]
    }
    puts $channel [join $line ,]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel "macro,[expr {double([$box xMin] - [$core xMin]) / $dbu}],[expr {double([$box yMin] - [$core yMin]) / $dbu}],[expr {double([$box getDX]) / $dbu}],[expr {double([$box getDY]) / $dbu}]"
}
close $channel
puts "congestion: $over of [expr {$columns * $rows}] bins of 4.32 um ask for more than their free tracks on M2 to M7"

# M6 across each array row: guide boxes crossing cuts at every 4.32 um over the field, against the M6 tracks
# there less those under the straps
set pitch [dict get $layer_pitch M6]
foreach bank {0 1} {
    set left 1e12
    set right 0
    set bottom 1e12
    set top 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp "^u_array_b${bank}_w" [$inst getName]]} continue
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set straps {}
    foreach net $supply_nets {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMax] > $bottom && [$box yMin] < $top} {
                    lappend straps [$box xMin] [$box xMax] [expr {[$box getDY] / $pitch + 1}]
                }
            }
        }
    }
    set row_boxes {}
    foreach {x1 y1 x2 y2} $m6_boxes {
        if {$y1 >= $bottom && $y2 <= $top} { lappend row_boxes $x1 $x2 }
    }
    set worst 0.0
    set sum 0.0
    set cuts 0
    set fewest 1e12
    for {set x [expr {$left + $bin / 2}]} {$x < $right} {incr x $bin} {
        set tracks [expr {($top - $bottom) / $pitch}]
        foreach {x1 x2 taken} $straps { if {$x1 < $x && $x < $x2} { set tracks [expr {$tracks - $taken}] } }
        set fewest [expr {min($fewest, $tracks)}]
        set demand 0
        foreach {x1 x2} $row_boxes { if {$x1 < $x && $x < $x2} { incr demand } }
        set usage [expr {100.0 * $demand / $tracks}]
        if {$usage > $worst} {
            set worst $usage
            set worst_x $x
        }
        set sum [expr {$sum + $usage}]
        incr cuts
    }
    puts [format "M6 over the bank %d row (%.1f to %.1f um): at least %.0f free tracks a cut, usage %.1f %% on average, %.1f %% at the fullest of %d cuts (x %.1f um)" \
        $bank [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $fewest [expr {$sum / $cuts}] $worst $cuts [expr {double($worst_x) / $dbu}]]
}
