# clock trees of a saved stage: insertion delay and skew of each clock at both corners, the port registers against
# the mean arrival, the macro clocks, and the hold buffers on the macro inputs. REPORT_DATABASE names the database,
# and the limits in ps are REPORT_SKEW_MAX (spread of the registers' arrivals) and REPORT_PORT_OFFSET_MAX; the
# hold buffers on the macro inputs are held to the plan's 4,000
source flow/corners.tcl
read_db $::env(REPORT_DATABASE)
source flow/timing_setup.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source constraints/dtlb_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set skew_max $::env(REPORT_SKEW_MAX)
set port_offset_max $::env(REPORT_PORT_OFFSET_MAX)
set macro_hold_buffers_max 4000
set block [ord::get_db_block]
set misses 0
proc result {item figure limit pass} {
    puts [format "%-52s %12s %12s %s" $item $figure $limit [expr {$pass ? "pass" : "MISS"}]]
    if {!$pass} { incr ::misses }
}

# arrival of the rising edge at each flip-flop, midway between early and late, by clock and corner
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
    foreach scene {slow fast} {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { error "no rising arrival at [get_full_name $pin]: $text" }
        dict set arrivals $clock $scene [get_full_name $inst] [expr {($early + $late) / 2}]
    }
}
if {[dict size $arrivals] != 2} { error "registers found on [dict keys $arrivals], not on clk and ring_clk" }

# registers at the ports with delays in the functional mode
set inputs [get_ports -filter "direction == input" {req* rsp* ats_* inv_* bus_in_* ring_in_*}]
set outputs [get_ports -filter "direction == output" {req* rsp* ats_* inv_* bus_out_* ring_out_*}]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

set means [dict create]
dict for {clock scenes} $arrivals {
    dict for {scene registers} $scenes {
        set times [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $clock $scene $mean
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "%s %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f" $clock $scene [llength $times] $low $high $mean]
        result "$clock $scene skew of the registers" [format "%.1f ps" [expr {$high - $low}]] "<= $skew_max ps" [expr {$high - $low <= $skew_max}]
        set worst 0.0
        set worst_name ""
        set count 0
        dict for {name time} $registers {
            if {![dict exists $port_registers $name]} continue
            incr count
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_name $name
            }
        }
        result "$clock $scene $count port registers off the mean" [format "%.1f ps" $worst] "<= $port_offset_max ps" [expr {$count > 0 && $worst <= $port_offset_max}]
        if {$worst_name ne ""} { puts "  farthest $worst_name" }
    }
}
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
}

# macro clocks against the registers of clk
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set line "[$inst getName]/[[$iterm getMTerm] getName]:"
        foreach scene {slow fast} {
            with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
            append line [format " %s %+.1f ps" $scene [expr {($early + $late) / 2 - [dict get $means clk $scene]}]]
        }
        puts "$line from the registers' mean"
    }
}

# hold buffers, and those between a driver and a macro input or a scan input
proc hold_chain {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^hold[0-9]+$} [$inst getName]]} break
        lappend found [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return $found
}
set hold_buffers 0
set macro_inputs 0
set on_macro_inputs [dict create]
set on_scan_inputs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold_buffers }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {clk rclk wclk}} continue
            incr macro_inputs
            foreach name [hold_chain $iterm] { dict set on_macro_inputs $name 1 }
        }
    } elseif {[string match SDFH* [$master getName]]} {
        foreach name [hold_chain [$inst findITerm SI]] { dict set on_scan_inputs $name 1 }
    }
}
puts "hold buffers: $hold_buffers, [dict size $on_macro_inputs] on $macro_inputs macro inputs, [dict size $on_scan_inputs] on scan inputs"

# hold buffers inside each fenced region, and its density of standard cells without fill
set fenced {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [$region getBoundaries]
    set area 0.0
    foreach box $boxes { set area [expr {$area + double([$box getDX]) * [$box getDY]}] }
    set buffers 0
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr buffers }
                set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
                break
            }
        }
    }
    lappend fenced [format "%s %d (%.1f %% dense)" [$group getName] $buffers [expr {100.0 * $used / $area}]]
}
puts "hold buffers in the fences: [join $fenced {, }]"
result "hold buffers on the macro inputs" [dict size $on_macro_inputs] "<= $macro_hold_buffers_max" [expr {[dict size $on_macro_inputs] <= $macro_hold_buffers_max}]

puts "clock report: $misses missed"
exit [expr {$misses ? 1 : 0}]
