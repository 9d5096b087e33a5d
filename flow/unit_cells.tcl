# openroad: placed cells by unit, the macros and the floorplan's regions for flow/unit_map.py (UNIT_CSV), and each
# unit's placed cell area by region, from the layout database UNIT_DATABASE
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# the router's databases are its own format, so the DEF written beside one is read instead; a DEF older than its
# database is from an earlier run
set database $::env(UNIT_DATABASE)
set def [file rootname $database].def
if {![file exists $def] || [file mtime $def] < [file mtime $database]} {
    error "unit map: no DEF beside $database as new as it"
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        # UNIT_HOLD draws the hold buffers alone
        if {[info exists ::env(UNIT_HOLD)] && ![regexp {^hold[0-9]+$} [$inst getName]]} continue
        lappend cells $inst
    }
}
set unplaced [llength [lmap cell $cells { if {![$cell isPlaced]} { set cell } else continue }]]
if {$unplaced || ![llength $cells]} { error "unit map: $unplaced of [llength $cells] cells unplaced" }

# regions as the floorplan check draws them after placement
source flow/regions.tcl
set regions [floorplan_regions $block 1.0]

# first match wins; the pipeline's own logic outside its two register columns is a unit of its own, and taps are
# told by their master's type
set units {
    u_miss_file {^u_miss_file\.}
    u_invalidate {^u_invalidate\.}
    u_bus_pipeline.stage1 {^u_bus_pipeline\.stage1_}
    u_bus_pipeline.stage2 {^u_bus_pipeline\.stage2_}
    u_bus_pipeline {^u_bus_pipeline\.}
    u_lane0 {^u_lane0\.}
    u_lane1 {^u_lane1\.}
    u_ingress {^u_ingress\.}
    u_release {^u_release\.}
    u_ring_node {^u_ring_node\.}
    u_prefetch {^u_prefetch\.}
}
# the bus columns lie inside the west and east regions and take their cells first
set order {bus_stage1 bus_stage2 channels north west east}

proc relative {left bottom right top} {
    format "%.3f,%.3f,%.3f,%.3f" [expr {$left - $::core_left}] [expr {$bottom - $::core_bottom}] \
        [expr {$right - $left}] [expr {$top - $bottom}]
}

# cells give their centre, the core, macros and region boxes their lower left corner, in um from the
# core's lower left corner
set channel [open $::env(UNIT_CSV) w]
puts $channel "kind,name,x,y,width,height"
puts $channel "core,[$block getName],[relative $core_left $core_bottom $core_right $core_top]"
foreach inst $macros {
    set box [$inst getBBox]
    puts $channel "macro,[$inst getName],[relative [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]"
}
dict for {region boxes} $regions {
    foreach box $boxes { puts $channel "region,$region,[relative {*}$box]" }
}
set columns [concat [dict keys $regions] none]
set area [dict create]
foreach unit [concat [dict keys $units] rest taps hold] {
    foreach region $columns { dict set area $unit $region 0.0 }
}
foreach cell $cells {
    set name [$cell getName]
    set unit rest
    if {[info exists ::env(UNIT_HOLD)]} {
        set unit hold
    } elseif {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
        set unit taps
    } else {
        foreach {candidate pattern} $units {
            if {[regexp $pattern $name]} { set unit $candidate; break }
        }
    }
    set box [$cell getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [um [$box getDX]]
    set height [um [$box getDY]]
    puts $channel [format "cell,%s,%.3f,%.3f,%.3f,%.3f" $unit [expr {$x - $core_left}] [expr {$y - $core_bottom}] \
        $width $height]
    set here none
    foreach region $order {
        foreach region_box [dict get $regions $region] {
            lassign $region_box left bottom right top
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { set here $region; break }
        }
        if {$here ne "none"} break
    }
    dict set area $unit $here [expr {[dict get $area $unit $here] + $width * $height}]
}
close $channel

puts "placed cell area, um2, by the region holding the cell centre ($def)"
puts [format "%-22s%s%11s" unit [join [lmap region $columns { format %11s $region }] ""] total]
dict for {unit row} $area {
    puts [format "%-22s%s%11.1f" $unit [join [lmap value [dict values $row] { format %11.1f $value }] ""] \
        [tcl::mathop::+ {*}[dict values $row]]]
}
set sums [lmap region $columns { tcl::mathop::+ {*}[lmap unit [dict keys $area] { dict get $area $unit $region }] }]
puts [format "%-22s%s%11.1f" total [join [lmap value $sums { format %11.1f $value }] ""] [tcl::mathop::+ {*}$sums]]
