# hold at FF by cause: the ends under the repair margin grouped by unit and path class (the bus stage 1 column, scan
# inputs, macro inputs, ports, register to register), each group's worst path taken apart, and the hold buffers of a
# repaired database by the class of the ends they serve. REPORT_DATABASE names the database, REPORT_SPEF its
# extraction (estimated wires where unset), REPORT_MARGIN the margin in ps, REPORT_ENDS a file of end pins to take
# apart as well, REPORT_CSV where the ends go
source flow/corners.tcl
read_db $::env(REPORT_DATABASE)
source flow/timing_setup.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source constraints/dtlb_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef -corner slow $::env(REPORT_SPEF)
    read_spef -corner fast $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set margin [expr {[info exists ::env(REPORT_MARGIN)] ? $::env(REPORT_MARGIN) : 15.0}]

# unit: the first level of the instance's name
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+?)(\.|/|\\?\[|$)} $name -> unit]} { return $unit }
    return top
}

proc end_class {pin} {
    if {[get_property $pin is_port]} { return "output port" }
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst ne "NULL" && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "bus_stage1"} { return column }
    if {[get_property $cell is_macro]} { return macro }
    if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
    return register
}

# ends under the margin at FF, before or after repair
set ends [find_timing_paths -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set groups [dict create]
set csv {}
foreach path_end $ends {
    set end [get_property $path_end endpoint]
    set pin [get_full_name $end]
    set slack [get_property $path_end slack]
    set class [end_class $end]
    if {$class eq "register" || $class eq "scan"} {
        if {[get_property [get_property $path_end startpoint] is_port]} { set class "$class from port" }
    }
    set key [list [unit_of $pin] $class]
    dict lappend groups $key [list $pin $slack]
    lappend csv [join [list $pin [lindex $key 0] [lindex $key 1] [format %.2f $slack]] ,]
}
if {[info exists ::env(REPORT_CSV)]} {
    set out [open $::env(REPORT_CSV) w]
    puts $out "end,unit,class,slack_ps"
    puts $out [join $csv \n]
    close $out
}
puts "hold ends under $margin ps at FF: [llength $ends]"
set ranked [lsort -integer -decreasing -index 1 [lmap {key members} $groups { list $key [llength $members] }]]
foreach entry $ranked {
    lassign $entry key count
    set members [dict get $groups $key]
    set need [tcl::mathop::+ 0 {*}[lmap member $members { expr {$margin - [lindex $member 1]} }]]
    set worst [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    puts [format "hold group %-28s %-22s %6d ends, worst %7.1f ps, delay to add %9.0f ps" {*}$key $count $worst $need]
}

# one path taken apart: clock arrivals, their derate (every delay carries 0.95 early and 1.05 late), the common
# path's credit, hold time, uncertainty, data delay
proc take_apart {pin} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports $pin] }
    set path_end [lindex [find_timing_paths -path_delay min -scene fast -to $object -group_path_count 1] 0]
    if {$path_end eq ""} { error "hold path $pin: none" }
    set slack [get_property $path_end slack]
    with_output_to_variable text { report_checks -path_delay min -scene fast -to $object -format full_clock -digits 2 }
    set launch ""; set capture ""; set credit 0.0; set hold 0.0; set uncertainty 0.0; set input_delay 0.0
    set section launch
    set data_arrival ""
    set last 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s+([-0-9.]+)\s+data arrival time} $line -> at] && $section eq "launch"} { set data_arrival $at; set section capture; continue }
        if {![regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]?\s*(.*?)\s*$} $line -> delay at what]} continue
        # the launch is the register's clock pin, or for a port the reference register's, just before the input delay
        if {[regexp {/(CLK|clk) \(} $what]} { if {$section eq "launch"} { set launch $at } else { set capture $at } }
        if {$what eq "input external delay"} { set launch $last }
        set last $at
        switch -glob -- $what {
            "clock reconvergence pessimism" { set credit $delay }
            "clock uncertainty" { set uncertainty $delay }
            "library hold time" { set hold $delay }
            "input external delay" { set input_delay $delay }
        }
    }
    if {$data_arrival eq ""} { error "hold path $pin: no data arrival in the report" }
    if {$launch eq ""} { set launch 0.0 }
    if {$capture eq ""} { set capture 0.0 }
    set data [expr {$data_arrival - $launch - $input_delay}]
    set launch_derate [expr {$launch / 0.95 - $launch}]
    set capture_derate [expr {$capture - $capture / 1.05}]
    puts [format "hold path %s: launch clock %.1f (derate -%.1f), capture clock %.1f (derate +%.1f), credit %.1f, hold time %.1f, uncertainty %.1f, input delay %.1f, data %.1f, slack %.1f ps" \
        $pin $launch $launch_derate $capture $capture_derate $credit $hold $uncertainty $input_delay $data $slack]
    puts $text
}

foreach entry [lrange $ranked 0 9] {
    set members [lsort -real -index 1 [dict get $groups [lindex $entry 0]]]
    take_apart [lindex $members 0 0]
}
if {[info exists ::env(REPORT_ENDS)]} {
    set file [open $::env(REPORT_ENDS)]
    foreach pin [split [string trim [read $file]] \n] { take_apart $pin }
    close $file
}

# hold buffers by the class of the ends they serve, through any logic after them
set served [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set classes {}
    foreach end [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat] {
        lappend classes [list [unit_of [get_full_name $end]] [end_class $end]]
    }
    # the chain's head: a port or a cell's output
    set head [[$inst findITerm A] getNet]
    set seen 0
    while {$head ne "NULL" && [incr seen] < 50} {
        set driver [$head getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^hold[0-9]+$} [[$driver getInst] getName]]} break
        set head [[[$driver getInst] findITerm A] getNet]
    }
    set from_port [expr {$head ne "NULL" && [llength [$head getBTerms]] > 0}]
    set key [expr {[llength $classes] ? [lindex [lsort -unique $classes] 0] : {none none}}]
    if {$from_port && [lindex $key 1] in {register scan}} { lset key 1 "[lindex $key 1] from port" }
    dict incr served $key
}
set total 0
foreach {key count} $served { incr total $count }
set masters [dict create]
foreach inst [$block getInsts] { if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict incr masters [[$inst getMaster] getName] } }
set area 0.0
foreach inst [$block getInsts] { if {[regexp {^hold[0-9]+$} [$inst getName]]} { set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}] } }
puts "hold buffers: $total, [format %.1f $area] um2, [join [lmap {master count} $masters { list $master $count }] {, }]"
foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $served { list $key $count }]] {
    puts [format "hold buffers %-28s %-12s %6d" {*}[lindex $entry 0] [lindex $entry 1]]
}
