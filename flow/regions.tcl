# the floorplan's regions after placement, as lists of boxes in um: the west and east units (each with its part of
# the strip above the array field, which splits at the west edge of way 1), the bus register columns, the lanes'
# channels and the ring node's row. The floorplan check and the unit picture both draw them from here.
proc floorplan_regions {block halo} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / $dbu}]
    set core_bottom [expr {[$core yMin] / $dbu}]
    set core_right [expr {[$core xMax] / $dbu}]
    set core_top [expr {[$core yMax] / $dbu}]
    set bus_width 3.5
    set field_left 1e9
    set field_right -1e9
    set array_top -1e9
    set channels {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] / $dbu}]
        set right [expr {[$box xMax] / $dbu}]
        if {[regexp {u_array_b([01])_w([0-3])\.} [$inst getName] -> bank way]} {
            if {$way == 1} { set strip_split $left }
            set field_left [expr {min($field_left, $left)}]
            set field_right [expr {max($field_right, $right)}]
            set array_top [expr {max($array_top, [$box yMax] / $dbu)}]
            if {[$inst getOrient] eq "MY"} {
                lappend channels [list [expr {$right + $halo}] [expr {[$box yMin] / $dbu}] [expr {$right + 12.0 - $halo}] \
                    [expr {[$box yMax] / $dbu}]]
            }
        }
    }
    if {![info exists strip_split]} { error "regions: no array macro named u_array_bB_w1" }
    set ring_bottom [expr {$core_top - 2.7}]
    return [dict create \
        west [list [list $core_left $core_bottom [expr {$field_left - $halo}] $core_top] \
            [list [expr {$field_left - $halo}] [expr {$array_top + $halo}] $strip_split $ring_bottom]] \
        bus_stage1 [list [list [expr {$field_left - $halo - $bus_width}] $core_bottom [expr {$field_left - $halo}] $array_top]] \
        channels $channels \
        bus_stage2 [list [list [expr {$field_right + $halo}] $core_bottom [expr {$field_right + $halo + $bus_width}] $array_top]] \
        east [list [list [expr {$field_right + $halo}] $core_bottom $core_right $core_top] \
            [list $strip_split [expr {$array_top + $halo}] [expr {$field_right + $halo}] $ring_bottom]] \
        north [list [list $field_left $ring_bottom $field_right $core_top]]]
}
