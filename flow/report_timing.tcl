# timing report of a layout stage, on the parasitics last estimated or read
# report_stage_timing ?-hold? ?-paths N? ?-expanded? ?-group NAME?: worst slack and TNS, the worst ends and the
# worst path (of one path group, with its clock paths expanded, where asked), each port class's worst slack, and the
# pins over a slew, load or fan-out limit
proc report_stage_timing {args} {
    set hold [expr {"-hold" in $args}]
    set expanded [expr {"-expanded" in $args}]
    set paths 10
    if {[set index [lsearch $args -paths]] >= 0} { set paths [lindex $args [expr {$index + 1}]] }
    set group {}
    if {[set index [lsearch $args -group]] >= 0} { set group [list -path_group [lindex $args [expr {$index + 1}]]] }

    report_worst_slack -max
    if {$hold} { report_worst_slack -min }
    report_tns
    report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
    if {$hold} { report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -format end }
    if {$expanded} {
        report_checks -path_delay max {*}$group -format full_clock_expanded -fields {cap slew fanout} -digits 1
    } else {
        report_checks -path_delay max {*}$group -fields {cap slew fanout} -digits 1
    }
    report_port_slack
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# worst setup slack of each port class: the interface (ats_req, inv_cpl, rsp0, bus_out, ...) and direction, with the
# ready handshakes apart
proc report_port_slack {} {
    set classes [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {![regexp {^(ats_req|ats_cpl|inv_req|inv_cpl|ring_in|ring_out|bus_in|bus_out|req[0-9]|rsp[0-9])_(\w+)} $name -> interface field]} continue
        set direction [get_property $port direction]
        set class [expr {$field eq "ready" ? "$interface ready" : $interface}]
        set slack [get_property $port slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {![dict exists $classes "$direction $class"] || $slack < [lindex [dict get $classes "$direction $class"] 0]} {
            dict set classes "$direction $class" [list $slack $name]
        }
    }
    foreach key [lsort [dict keys $classes]] {
        lassign [dict get $classes $key] slack name
        puts [format "port slack %-20s %8.1f ps  %s" $key $slack $name]
    }
}
