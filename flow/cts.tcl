source flow/corners.tcl
read_db build/dtlb/place/dtlb.odb
source flow/timing_setup.tcl
source flow/report_timing.tcl
set block [ord::get_db_block]

# clock wires are estimated on M5 (19 ohm/um, where the platform's clock value is 51)
set_wire_rc -clock -layer M5

# the macros' clock pins leave clk while the tree is built, so that the builder makes no macro tree of its own;
# they are hung on the register tree afterwards
set clock_net [$block findNet clk]
set macro_clock_pins [lmap iterm [$clock_net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue }]
foreach iterm $macro_clock_pins { $iterm disconnect }
puts "clock tree: [llength $macro_clock_pins] macro clock pins off clk"

# the placer closes the fenced regions (lanes, bus columns, west units, ring node) to every cell outside their
# groups, clock buffers included, so where a fence spans the rows beside a register the tree's buffers land tens
# of microns away. The fences come off while the tree is built, and return with the tree's buffers that stand
# inside them
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    lappend fences [list [$group getName] [$region getRegionType] $boxes [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# options that only the router's own tree builder and repairs take come from the tools' settings
set clock_tree_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
# leaves gather registers from at most 20 um, which keeps their clock edges sharp (at most 22 ps at TT on the
# frozen netlist, where wider clusters in the compare channels reached 92 ps)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_max_diameter 20 {*}$clock_tree_options
set_propagated_clock [all_clocks]
# the builder moves each clock gate to the middle of its registers, over a macro where they lie on both sides of one.
# Legalized only at the end, such a gate landed in a fence that was not its own and was carried out of it, up to
# 125 um, and the registers of the final revision's prefetch streams came 75 ps late (skew 90 ps at SS). The gates
# and buffers are legalized here, so that the choices below see where they stand, and those in a fence join it
detailed_placement

proc restore_fences {} {
    set block [ord::get_db_block]
    set groups {}
    foreach fence $::fences {
        lassign $fence name type boxes members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes { odb::dbBox_create $region {*}$box }
        set group [odb::dbGroup_create $region $name]
        foreach inst $members { $group addInst $inst }
        lappend groups $group $boxes
    }
    # buffers and clock gates that now stand inside a fence join its group
    set joined 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        foreach {group boxes} $groups {
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    return $joined
}

estimate_parasitics -placement

# the buffered part of the clk tree, gates excluded
set tree_nets [list $clock_net]
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
    foreach iterm [[lindex $tree_nets $i] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend tree_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set registers [lmap pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

# each macro clock pin loads 25 fF, as much as forty registers, so it gets a buffer of its own beside the macro,
# fed from the nearby tree net whose arrival at the slow corner, with that buffer, comes nearest to the registers'
# mean less the macro's lead. An early macro clock spares hold buffers on the macro inputs, a late one gives the
# write data time. The macro inputs need few hold buffers, and 25 ps of lag at the payload macros, whose write data
# was the latest path at sign-off, left that path no better after routing, so every macro sits at the mean
set macro_clock_lead [dict create fakeram_256x128 0.0 fakeregfile_128x64 0.0]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise
}

# the nearest net to the target, for a buffer and wire of the given delay
proc nearest {candidates delay target} {
    set best ""
    set best_cost 1e12
    foreach {net arrival} $candidates {
        set cost [expr {abs($arrival + $delay - $target)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set macro_buffers {}
set index 0
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set macro [$iterm getInst]
    set target [expr {$register_mean - [dict get $macro_clock_lead [[$macro getMaster] getName]]}]
    set candidates {}
    foreach net [lrange $tree_nets 1 end] {
        foreach pin [$net getITerms] {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            if {abs($pin_x - $x) + abs($pin_y - $y) < $reach} {
                lappend candidates $net [driver_arrival $net]
                break
            }
        }
    }
    if {![llength $candidates]} { error "no clock tree net within reach of [$macro getName]/[[$iterm getMTerm] getName]" }
    # beside the pin, 2 um outside the macro's pin edge; first guess of 60 ps for the buffer and its wires
    set box [$macro getBBox]
    set buffer_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2000 - [$clock_buffer getWidth] : [$box xMax] + 2000}]
    set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$index]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [nearest $candidates 60.0 $target]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend macro_buffers [list $iterm $buffer $candidates $target]
    incr index
}

# second choice with the delay that the buffer and its wire now show
estimate_parasitics -placement
foreach entry $macro_buffers {
    lassign $entry iterm buffer candidates target
    set input [[$buffer findITerm A] getNet]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set delay [expr {[get_property $pin arrival_max_rise] - [driver_arrival $input]}]
    set best [nearest $candidates $delay $target]
    if {$best ne $input} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
    }
    puts [format "clock tree: %s/%s from %s, buffer and wire %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $delay]
}

# registers of clk at the ports must lie within the specification's 30 ps of the mean arrival (the ring_clk tree is
# small and even). Those over 20 ps from it at the slow corner move, up to 16 from one clock net at a time, onto a
# buffer of their own, fed from that net or from one above it in the same branch of the tree, whichever brings them
# nearest to the mean
estimate_parasitics -placement
set registers [lmap pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set inputs [get_ports -filter "direction == input" {req* rsp* ats_* inv_* bus_in_* ring_in_*}]
set outputs [get_ports -filter "direction == output" {req* rsp* ats_* inv_* bus_out_* ring_out_*}]
set clk_registers [dict create]
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] { dict set clk_registers [get_full_name [get_cells -of_objects $pin]] 1 }
set groups [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port] || ![dict exists $clk_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    # the database escapes the brackets of names that the timer gives plain
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {abs($arrival - $register_mean) > 20.0 && [$clock_pin getNet] ne "NULL"} { dict set groups [$clock_pin getNet] $clock_pin 1 }
}

# the clock net and the nets above it through buffers, up to a gate or the clock pin, with their arrivals
proc branch {net} {
    set found {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend found $net [driver_arrival $net]
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

set port_buffers {}
dict for {net pins} $groups {
    set pins [dict keys $pins]
    set candidates [branch $net]
    if {![llength $candidates]} continue
    for {set first 0} {$first < [llength $pins]} {incr first 16} {
        set group [lrange $pins $first [expr {$first + 15}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set buffer [odb::dbInst_create $block $clock_buffer port_clock_buffer_[llength $port_buffers]]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block port_clock_[llength $port_buffers]]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [nearest $candidates 25.0 $register_mean]
        [$buffer findITerm Y] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        lappend port_buffers [list $buffer $group $candidates]
    }
}

# second choice with the delay that each buffer and its wires now show
estimate_parasitics -placement
foreach entry $port_buffers {
    lassign $entry buffer group candidates
    set input [[$buffer findITerm A] getNet]
    set arrivals [lmap iterm $group { get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise }]
    set delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [driver_arrival $input]}]
    set best [nearest $candidates $delay $register_mean]
    if {$best ne $input} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
    }
}
puts "clock tree: [llength $port_buffers] buffers for [tcl::mathop::+ 0 {*}[lmap entry $port_buffers { llength [lindex $entry 1] }]] port registers over 20 ps from the mean"

puts "clock tree: [restore_fences] buffers and gates inside the fences joined their groups"
file mkdir build/dtlb/cts
source flow/scan_reorder.tcl
detailed_placement

# port budgets follow the built tree: the constraints are read again with propagated clocks
set ::clock_tree_built 1
source constraints/dtlb_func.sdc
set_propagated_clock [all_clocks]
# scan_en is left free here, unlike in the functional mode, so that the chains' shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design
repair_timing -setup -skip_pin_swap
# the hold paths before their repair, for make report-hold
write_db build/dtlb/cts/dtlb_before_hold.odb
# the hold cells serve hold repair alone: one gives the delay of two or three of the smallest buffers
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
check_placement -verbose
source flow/unloaded.tcl
check_unloaded "clock tree"

write_db build/dtlb/cts/dtlb.odb
write_def build/dtlb/cts/dtlb.def

estimate_parasitics -placement
report_design_area
report_clock_latency
report_stage_timing -hold
