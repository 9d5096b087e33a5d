# floorplan and scan targets on a saved database: CHECK_DATABASE, CHECK_UTILISATION_MAX in percent, and
# CHECK_EDIT, a script that spoils the database first to show that the check fails
source flow/libraries.tcl
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
set utilisation_max $::env(CHECK_UTILISATION_MAX)
set density_max 65.0
set halo 1.0
set unit_share_min 90.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc result {item figure limit pass} {
    puts [format "%-44s %14s %14s %s" $item $figure $limit [expr {$pass ? "pass" : "MISS"}]]
    if {!$pass} { incr ::misses }
}
proc um {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die [$block getDieArea]

# cells by kind
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

# utilisation: standard cells, taps included, over the core less the macros
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core %.3f x %.3f um, %.0f um2; macros %.0f um2; standard cells and taps %.0f um2" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_area $macro_area $cell_area]
result utilisation [format "%.1f %%" $utilisation] "<= $utilisation_max %" [expr {$utilisation <= $utilisation_max}]

# macros: count, orientation, grid, rows of the banks, pins facing the channels and the release logic
set arrays [lmap inst $macros { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set inst } else continue }]
set payloads [lmap inst $macros { if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { set inst } else continue }]
result "array macros" [llength $arrays] 8 [expr {[llength $arrays] == 8}]
result "payload macros" [llength $payloads] 4 [expr {[llength $payloads] == 4}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    result "$name orientation" $orientation "R0 or MY" [expr {$orientation in {R0 MY}}]
    set offset [expr {([um [$box yMin]] - $core_bottom) / $row_height}]
    set on_grid [expr {abs($offset - round($offset)) < 1e-6 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result "$name on the row grid, fixed" [format "%.3f" [um [$box yMin]]] "rows" $on_grid
    if {[regexp {u_array_b([01])_w([0-3])\.} $name -> bank way]} {
        set north [expr {[um [$box yMin]] + [um [$box yMax]] > $core_bottom + $core_top}]
        result "$name row" [expr {$north ? "north" : "south"}] [expr {$bank ? "south" : "north"}] [expr {$north == !$bank}]
        set facing [lindex {MY R0 MY R0} $way]
        result "$name pins face its channel" $orientation $facing [expr {$orientation eq $facing}]
    } elseif {[regexp {u_payload_b([01])_h([01])\.} $name -> bank half]} {
        result "$name pins face west" $orientation R0 [expr {$orientation eq "R0"}]
    } else {
        result "$name named by bank" $name "u_array_bB_wW or u_payload_bB_hH" 0
    }
}

# keep-outs: no row and no cell within the halo of a macro
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $halo}]
    set bottom [expr {[um [$box yMin]] - $halo}]
    set right [expr {[um [$box xMax]] + $halo}]
    set top [expr {[um [$box yMax]] + $halo}]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMin]] < $right - 1e-6 && [um [$row_box xMax]] > $left + 1e-6 &&
            [um [$row_box yMin]] < $top - 1e-6 && [um [$row_box yMax]] > $bottom + 1e-6} { incr intruders }
    }
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        set cell_box [$cell getBBox]
        if {[um [$cell_box xMin]] < $right - 1e-6 && [um [$cell_box xMax]] > $left + 1e-6 &&
            [um [$cell_box yMin]] < $top - 1e-6 && [um [$cell_box yMax]] > $bottom + 1e-6} { incr intruders }
    }
    result "[$inst getName] halo $halo um" "$intruders inside" 0 [expr {$intruders == 0}]
}

# pin sides, and the bus pins in bit order straight across
set side_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
        {^(ats_|inv_|bus_in_)} { set side west }
        {^(req|rsp|bus_out_)} { set side east }
        default { set side north }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend side_misses "$name unplaced"; continue }
    set box [[lindex $pins 0] getBBox]
    switch $side {
        west { set on_side [expr {[$box xMin] == [$die xMin]}] }
        east { set on_side [expr {[$box xMax] == [$die xMax]}] }
        north { set on_side [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$on_side} { lappend side_misses "$name off $side" }
    dict set pin_height $name [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set pin_layer $name [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
}
result "pins on their sides" "[llength $side_misses] off" 0 [expr {![llength $side_misses]}]
foreach name [lrange $side_misses 0 9] { puts "  $name" }
set order_misses 0
foreach {input output width} {bus_in_data bus_out_data 512 bus_in_ctrl bus_out_ctrl 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        if {[dict get $pin_height "$output\[$bit\]"] != [dict get $pin_height "$input\[$bit\]"]} { incr order_misses }
        if {$bit && [dict get $pin_height "$input\[$bit\]"] <= [dict get $pin_height "$input\[[expr {$bit - 1}]\]"]} { incr order_misses }
    }
}
result "bus pins in bit order, straight across" "$order_misses out" 0 [expr {$order_misses == 0}]

# routing layers
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "top signal routing layer" $top_layer M7 [expr {$top_layer eq "M7"}]
set high_pins [llength [lmap level [dict values $pin_layer] { if {$level > 7} { set level } else continue }]]
result "signal pins above M7" $high_pins 0 [expr {$high_pins == 0}]

# scan: only the reset synchronizers keep plain flip-flops
set scan_flops 0
set plain_flops {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {reset_synchronizer\.} [$cell getName]]} { lappend plain_flops [$cell getName] }
}
result "scan flip-flops" $scan_flops "> 0" [expr {$scan_flops > 0}]
result "plain flip-flops outside reset synchronizers" [llength $plain_flops] 0 [expr {![llength $plain_flops]}]
foreach name [lrange $plain_flops 0 9] { puts "  $name" }

# regions of the floorplan after placement: density, and the share of each unit's cells inside its region
# (the bus columns lie inside the west and east regions and are also shown alone)
set placed [llength [lmap cell $cells { if {[$cell isPlaced]} { set cell } else continue }]]
if {$placed == [llength $cells] && $placed > 0} {
    source flow/regions.tcl
    set regions [floorplan_regions $block $halo]
    set units [dict create west {^u_(miss_file|invalidate)\.|^u_bus_pipeline\.stage1_} bus_stage1 {^u_bus_pipeline\.stage1_} \
        channels {^u_lane[01]\.} bus_stage2 {^u_bus_pipeline\.stage2_} east {^u_(ingress|release)\.|^u_bus_pipeline\.stage2_} north {^u_ring_node\.}]
    proc inside {x y boxes} {
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return 1 }
        }
        return 0
    }
    dict for {region boxes} $regions {
        set row_area 0.0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            foreach box $boxes {
                lassign $box left bottom right top
                set width [expr {min($right, [um [$row_box xMax]]) - max($left, [um [$row_box xMin]])}]
                set height [expr {min($top, [um [$row_box yMax]]) - max($bottom, [um [$row_box yMin]])}]
                if {$width > 0 && $height > 0} { set row_area [expr {$row_area + $width * $height}] }
            }
        }
        set used 0.0
        set unit_area 0.0
        set unit_inside 0.0
        foreach cell $cells {
            set box [$cell getBBox]
            set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
            set here [inside [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $boxes]
            if {$here} { set used [expr {$used + $area}] }
            if {[regexp [dict get $units $region] [$cell getName]]} {
                set unit_area [expr {$unit_area + $area}]
                if {$here} { set unit_inside [expr {$unit_inside + $area}] }
            }
        }
        set density [expr {$row_area > 0 ? 100.0 * $used / $row_area : 100.0}]
        result "$region density ([format %.0f $used] of [format %.0f $row_area] um2)" [format "%.1f %%" $density] "<= $density_max %" [expr {$density <= $density_max}]
        set share [expr {$unit_area > 0 ? 100.0 * $unit_inside / $unit_area : 0.0}]
        result "$region units inside ([format %.0f $unit_area] um2)" [format "%.1f %%" $share] ">= $unit_share_min %" [expr {$share >= $unit_share_min}]
    }
} else {
    puts "regions: $placed of [llength $cells] cells placed, densities are judged after placement"
}

puts "floorplan check: $misses missed"
exit [expr {$misses ? 1 : 0}]
