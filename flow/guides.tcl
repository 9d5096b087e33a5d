# region guides
# the placer closes a region to every cell outside its group, clock and repair buffers included, so only the
# bus columns and the lanes are fenced; the west and east units follow their pins and macros, and the floorplan
# check holds them to their regions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc guide {name members boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $::dbu)} }] left bottom right top
        odb::dbBox_create $region $left $bottom $right $top
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    if {![llength $members]} { error "guide $name has no member" }
    puts "guide $name: [llength $members] instances"
}

proc instances_named {pattern} {
    lmap inst [[ord::get_db_block] getInsts] { if {[regexp $pattern [$inst getName]]} { set inst } else continue }
}

# a bus column: its registers and the inverters that only they drive
proc bus_column {stage} {
    set members [instances_named "^u_bus_pipeline\\.stage${stage}_"]
    set column $members
    foreach inst $column {
        foreach sink [[[$inst findITerm QN] getNet] getITerms] {
            set reader [$sink getInst]
            if {$reader ne $inst && [regexp {^u_bus_pipeline\._} [$reader getName]]} { lappend members $reader }
        }
    }
    return $members
}

set bus_column_width 3.5

# bus stage 1 at the east side of the west region, stage 2 at the west side of the east region
guide bus_stage1 [bus_column 1] \
    [list [list [expr {$field_left - 1 - $bus_column_width}] $core_bottom [expr {$field_left - 1}] $array_top]]
guide bus_stage2 [bus_column 2] \
    [list [list [expr {$field_right + 1}] $core_bottom [expr {$field_right + 1 + $bus_column_width}] $array_top]]

# lanes in the compare channels of their bank's row, less the ends beside the channel between the rows
set lane_end 24.0
foreach bank {0 1} {
    set bottom [lindex $bank_bottom $bank]
    set top [expr {$bottom + 84.0}]
    set boxes {}
    foreach pair {0 2} {
        set left [expr {[lindex $way_left $pair] + $macro_width + 1}]
        set right [expr {[lindex $way_left [expr {$pair + 1}]] - 1}]
        if {$bank == 0} {
            lappend boxes [list $left [expr {$bottom + $lane_end}] $right $top]
        } else {
            lappend boxes [list $left $bottom $right [expr {$top - $lane_end}]]
        }
    }
    guide lane$bank [instances_named "^u_lane$bank\\."] $boxes
}


# the strip above the field: the ring node along the north edge under its pins, and below it the west units' part
# up to the west edge of way 1 and the east units' part beyond it, since the east units outgrow their column at 65%.
# Split at the field's middle, the strip left the final revision's east region 72.5% dense and the west 52.3%
set strip_bottom [expr {$array_top + 1}]
set ring_bottom [expr {$core_top - 2.7}]
set strip_split [lindex $way_left 1]
guide ring_node [instances_named {^u_ring_node\.}] [list [list $field_left $ring_bottom $field_right $core_top]]

# the west units are fenced, since the placer otherwise draws the miss file into the field towards the lanes
guide west_units [instances_named {^u_(miss_file|invalidate)\.}] [list \
    [list $core_left $core_bottom [expr {$field_left - 1 - $bus_column_width}] $core_top] \
    [list [expr {$field_left - 1 - $bus_column_width}] $array_top $strip_split $ring_bottom]]
