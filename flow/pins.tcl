set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / 1000.0}]
set die_top [expr {[$die yMax] / 1000.0}]

# port bits of each named port, lowest bit first
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {![regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base bit]} {
                set base $bterm_name
                set bit 0
            }
            if {$base eq $name} { lappend found [list $bit $bterm_name] }
        }
        if {![llength $found]} { error "no port $name" }
        foreach entry [lsort -integer -index 0 $found] { lappend bits [lindex $entry 1] }
    }
    return $bits
}

# evenly spaced along one edge, in the order given: west and east from south to north, north from west to east
proc place_in_order {bits layer edge from to} {
    set count [llength $bits]
    set step [expr {($to - $from) / double(max($count - 1, 1))}]
    set position $from
    foreach bit $bits {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_right $position] }
            north { set location [list $position $::die_top] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# read-data bus on M6, straight across at the height of its register columns
set bus_bottom [expr {$core_bottom + 1.34}]
set bus_top [expr {$array_top - 1.02}]
place_in_order [port_bits {bus_in_data bus_in_ctrl}] M6 west $bus_bottom $bus_top
place_in_order [port_bits {bus_out_data bus_out_ctrl}] M6 east $bus_bottom $bus_top

# link side on M4, west
place_in_order [port_bits {
    inv_cpl_valid inv_cpl_itag inv_cpl_ready
    inv_req_valid inv_req_pasid inv_req_va inv_req_size inv_req_itag inv_req_ready
    ats_cpl_valid ats_cpl_tag ats_cpl_status ats_cpl_pa ats_cpl_size ats_cpl_read ats_cpl_write ats_cpl_execute ats_cpl_privileged ats_cpl_ready
    ats_req_valid ats_req_va ats_req_pasid ats_req_tag ats_req_no_write ats_req_privileged ats_req_execute ats_req_ready
}] M4 west [expr {$core_bottom + 1.84}] [expr {$core_top - 1.88}]

# accelerator side on M4, east: bank 1 response south, bank 0 response north
set request_fields {valid va pasid stream tag write relaxed privileged execute ready}
set response_fields {valid pa stream tag write status ready}
place_in_order [port_bits [concat \
    [lmap field $response_fields { string cat rsp1_ $field }] \
    [lmap field $request_fields { string cat req1_ $field }] \
    [lmap field $request_fields { string cat req0_ $field }] \
    [lmap field $response_fields { string cat rsp0_ $field }]]] M4 east [expr {$core_bottom + 1.84}] [expr {$core_top - 1.88}]

# clocks, resets, test and ring on M5, north: the ring over the array field, the clocks at the centre
set centre [expr {$die_right / 2}]
place_in_order [port_bits {ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}] M5 north [expr {$field_left + 4.784}] [expr {$centre - 4.624}]
place_in_order [port_bits {clk ring_clk}] M5 north [expr {$centre - 0.624}] [expr {$centre + 0.376}]
place_in_order [port_bits {rst_n test_mode scan_en scan_in scan_out}] M5 north [expr {$centre + 5.376}] [expr {$centre + 21.376}]
