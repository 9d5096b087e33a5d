# spare cells, as the Fretsaw-DTLB floorplan places them in section Spare cells, after global placement and before
# the scan stitch: clusters of gates and a flip-flop on free sites near the logic that each serves. Each cluster's
# TIELOx1 ties every spare input, the outputs stay open, and the names start with spare_. The gates, ties and tie
# nets take dont_touch, so that repair neither sizes, buffers nor removes them; the flip-flops do not, since a
# dont_touch flip-flop stops the tree builder. They hang on clk and stay out of the scan chains
source flow/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [floorplan_regions $block 1.0]

# region, clusters, the units they serve, cells; the channel ends serve no unit and take one cluster each
set spare_cluster {nand2 NAND2xp5 nand2 NAND2xp5 nor2 NOR2x1 nor2 NOR2x1 aoi22 AOI22xp5 oai22 OAI22xp5 xnor2 XNOR2xp5
    inv INVx2 buf BUFx4 flip_flop SDFHx1}
set spare_plan [list \
    east 24 {^u_(release|ingress)\.} $spare_cluster \
    west 8 {^u_miss_file\.} $spare_cluster \
    channels 4 {} $spare_cluster \
    north 1 {^u_ring_node\.} {nand2 NAND2xp5 nor2 NOR2x1 inv INVx2}]

# free area in bins of 2.16 um (8 rows): row area less the cells placed so far, counted at their centres
set core [$block getCoreArea]
set bin [expr {round(2.16 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_area [dict create]
set used [dict create]
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set bin_y [expr {([$box yMin] - [$core yMin]) / $bin}]
    for {set bin_x [expr {([$box xMin] - [$core xMin]) / $bin}]} {[$core xMin] + $bin_x * $bin < [$box xMax]} {incr bin_x} {
        set left [expr {max([$box xMin], [$core xMin] + $bin_x * $bin)}]
        set right [expr {min([$box xMax], [$core xMin] + ($bin_x + 1) * $bin)}]
        dict incr row_area "$bin_x $bin_y" [expr {($right - $left) * $row_height}]
    }
}
proc bin_of {x y} {
    list [expr {($x - [$::core xMin]) / $::bin}] [expr {($y - [$::core yMin]) / $::bin}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict incr used [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [expr {[$master getWidth] * [$master getHeight]}]
}

# the fenced regions, in database units
set fences {}
foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    lappend fences [$group getName] [lmap box [[$group getRegion] getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

# whether a box lies wholly inside one of the boxes, or overlaps any
proc within {box boxes} {
    lassign $box left bottom right top
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$left >= $other_left && $bottom >= $other_bottom && $right <= $other_right && $top <= $other_top} { return 1 }
    }
    return 0
}
proc overlaps {box boxes} {
    lassign $box left bottom right top
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} { return 1 }
    }
    return 0
}

# the fence that a box lies in: a group's name, empty outside every fence, or mixed across an edge
proc fence_of {box} {
    foreach {name boxes} $::fences {
        if {[within $box $boxes]} { return $name }
        if {[overlaps $box $boxes]} { return mixed }
    }
    return ""
}

proc bin_box {bin_x bin_y} {
    set left [expr {[$::core xMin] + $bin_x * $::bin}]
    set bottom [expr {[$::core yMin] + $bin_y * $::bin}]
    list $left $bottom [expr {$left + $::bin}] [expr {$bottom + $::bin}]
}

# each bin wholly inside the boxes (um) and in the fence, with fully rowed bins only
proc candidate_bins {boxes fence} {
    set boxes [lmap box $boxes { lmap value $box { expr {round($value * $::dbu)} } }]
    set found {}
    dict for {key area} $::row_area {
        if {$area < $::bin * $::bin} continue
        set box [bin_box {*}$key]
        if {[within $box $boxes] && [fence_of $box] eq $fence} { lappend found $key }
    }
    return $found
}

# count targets for the cells (x y area each): halves of equal area across the longer side, each at its centre
proc targets {cells count} {
    if {$count == 1} {
        set area 0.0
        set x 0.0
        set y 0.0
        foreach cell $cells {
            lassign $cell cell_x cell_y cell_area
            set area [expr {$area + $cell_area}]
            set x [expr {$x + $cell_x * $cell_area}]
            set y [expr {$y + $cell_y * $cell_area}]
        }
        return [list [list [expr {round($x / $area)}] [expr {round($y / $area)}]]]
    }
    set xs [lmap cell $cells { lindex $cell 0 }]
    set ys [lmap cell $cells { lindex $cell 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set first [expr {$count / 2}]
    set total [tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]]
    set area 0.0
    set split 0
    foreach cell $sorted {
        set area [expr {$area + [lindex $cell 2]}]
        incr split
        if {$area >= $total * $first / $count} break
    }
    concat [targets [lrange $sorted 0 [expr {$split - 1}]] $first] [targets [lrange $sorted $split end] [expr {$count - $first}]]
}

# the least dense candidate bin within 10 um of the target, or the nearest one where none lies so near
proc nearest_bin {target candidates} {
    lassign $target x y
    set reach [expr {10 * $::dbu}]
    set best ""
    set best_cost 1e18
    foreach key $candidates {
        lassign [bin_box {*}$key] left bottom right top
        set distance [expr {abs(($left + $right) / 2 - $x) + abs(($bottom + $top) / 2 - $y)}]
        set taken [expr {[dict exists $::used $key] ? [dict get $::used $key] : 0}]
        set cost [expr {$distance <= $reach ? $taken / double([dict get $::row_area $key]) : 1e6 + $distance}]
        if {$cost < $best_cost} {
            set best $key
            set best_cost $cost
        }
    }
    return $best
}

# the clusters of each region: its units' cells inside it, split by area, or for the channel ends the free part of
# each channel beside the middle channel
set clusters {}
foreach {region count pattern cells} $spare_plan {
    set boxes [dict get $regions $region]
    if {$pattern eq ""} {
        foreach box $boxes {
            set candidates [candidate_bins [list $box] ""]
            if {![llength $candidates]} { error "spare cells: no unfenced rows in the $region box $box" }
            set points [lmap key $candidates { lrange [bin_box {*}$key] 0 1 }]
            set target [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] + $bin / 2}] \
                [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] + $bin / 2}]]
            lappend clusters [list $region [llength [lsearch -all -index 0 $clusters $region]] $target "" $candidates $cells]
        }
        continue
    }
    set boxes_dbu [lmap box $boxes { lmap value $box { expr {round($value * $dbu)} } }]
    set logic {}
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![within [list $x $y $x $y] $boxes_dbu]} continue
        set area [expr {[$box dx] * [$box dy]}]
        lappend logic [list $x $y $area]
        set group [$inst getGroup]
        dict incr groups [expr {$group eq "NULL" ? "" : [$group getName]}] $area
    }
    if {![llength $logic]} { error "spare cells: no cells of $pattern in the $region region" }
    # the fence that holds most of the logic
    set fence [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
    set candidates [candidate_bins $boxes $fence]
    set index 0
    foreach target [targets $logic $count] {
        lappend clusters [list $region $index $target $fence $candidates $cells]
        incr index
    }
}

# the cells of each cluster side by side from the bin's fourth row up, then legalised against the placement as it
# stands
set clock_net [[$block findBTerm clk] getNet]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set spare_instances {}
set dont_touch_cells {}
set tie_nets {}
set summary [dict create]
foreach cluster $clusters {
    lassign $cluster region index target fence candidates cells
    set prefix spare_${region}_$index
    set masters [list tie $tie_master]
    foreach {kind name} $cells { lappend masters $kind [[ord::get_db] findMaster ${name}_ASAP7_75t_R] }
    set need [tcl::mathop::+ {*}[lmap {kind master} $masters { expr {[$master getWidth] * [$master getHeight]} }]]
    set key [nearest_bin $target $candidates]
    if {$key eq ""} { error "spare cells: no free bin for $prefix" }
    dict incr used $key $need
    lassign [bin_box {*}$key] left bottom right top

    # a name apart from the tie cell's, since a Verilog module keeps nets and instances in one name space
    set net [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets $net
    set group [expr {$fence eq "" ? "NULL" : [$block findGroup $fence]}]
    set x $left
    set y [expr {$bottom + 3 * $row_height}]
    set counts [dict create]
    foreach {kind master} $masters {
        if {$kind eq "tie"} {
            set name ${prefix}_tie
        } else {
            set name ${prefix}_${kind}_[expr {[dict get [dict incr counts $kind] $kind] - 1}]
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$x + [$master getWidth] > $right} {
            set x $left
            incr y $row_height
        }
        $inst setOrient [lindex [lsearch -inline -index 0 [dict get $row_segments $y] *] 2]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        if {$group ne "NULL"} { $group addInst $inst }
        lappend spare_instances $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $clock_net : $net}]
            } elseif {$kind eq "tie" && [$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        if {$kind ne "flip_flop"} { lappend dont_touch_cells $name }
    }
    dict lappend summary $region $prefix
}

# every other cell holds its place while the spares find free sites beside it
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]

set area 0
foreach inst $spare_instances { incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}] }
puts [format "spare cells: %d in %d clusters, %.2f um2, %d dont_touch" [llength $spare_instances] [llength $clusters] \
    [expr {$area / double($dbu * $dbu)}] [llength $dont_touch_cells]]
dict for {region names} $summary {
    puts [format "spare cells: %-8s %2d clusters, %s" $region [llength $names] [join [lmap name $names {
        set inst [$block findInst ${name}_tie]
        format "%s (%.1f, %.1f)" [string range $name [string length spare_${region}_] end] \
            [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    }] ", "]]
}
