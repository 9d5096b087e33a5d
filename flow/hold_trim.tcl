# hold trim on the routed layout: the repairs before routing count estimated wires, and their buffers land beside full
# rows, so a repaired end keeps far more hold slack on the extracted wires than their margin asked. A chain of hold
# buffers loses its buffers, last first, while the ends it serves keep the trim margin at FF without them; the
# nets that join are routed again and the layout extracted. The margin covers what the trim's estimate leaves out:
# the joined nets' new wires, and the difference between this extraction and sign-off's
set database build/dtlb/final/dtlb.odb
source flow/session.tcl
source flow/routed.tcl
read_spef -corner slow build/dtlb/route/dtlb.spef
read_spef -corner fast build/dtlb/route/dtlb.spef
set block [ord::get_db_block]
set margin 8.0

proc is_hold {inst} { regexp {^hold[0-9]+$} [$inst getName] }

# the single load of a net, where it is a hold buffer
proc next_hold {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { return NULL }
    set inst [[lindex $loads 0] getInst]
    return [expr {[is_hold $inst] ? $inst : "NULL"}]
}

# what removing a buffer takes off a path: its own delay and its output wire's, since the joined net runs straight
# where the buffers stood aside
proc delay_min {inst} {
    set name [$inst getName]
    set input [get_pins $name/A]
    set delay 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $load arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
        }
    }
    return $delay
}

# chains from their heads: a hold buffer whose input is not the only load of another hold buffer
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]] && [next_hold $input] ne "NULL"} continue
    set chain [list $inst]
    while {[set next [next_hold [[[lindex $chain end] findITerm Y] getNet]]] ne "NULL"} { lappend chain $next }
    lappend chains $chain
}

# each end's slack over the margin is its budget, and a chain gives up delay only within the budget of every end in
# its fan-out: one path can pass several chains with logic between them
set budget [dict create]
set removed {}
set before 0
foreach chain $chains {
    incr before [llength $chain]
    set ends [get_fanout -from [get_pins [[lindex $chain end] getName]/Y] -endpoints_only -flat]
    set spare 1e9
    foreach end $ends {
        set name [get_full_name $end]
        if {![dict exists $budget $name]} { dict set budget $name [expr {[get_property $end slack_min] - $margin}] }
        set spare [expr {min($spare, [dict get $budget $name])}]
    }
    # a chain that a port feeds or that drives a port keeps its head, or the port meets logic unbuffered: the port
    # buffer stage skips a port whose loads or driver were hold buffers
    set input [[[lindex $chain 0] findITerm A] getNet]
    set output [[[lindex $chain end] findITerm Y] getNet]
    set port [expr {[llength [$input getBTerms]] + [llength [$output getBTerms]]}]
    set gone 0.0
    foreach inst [lreverse $chain] {
        if {$port && $inst eq [lindex $chain 0]} break
        set delay [delay_min $inst]
        if {$gone + $delay > $spare} break
        set gone [expr {$gone + $delay}]
        lappend removed [$inst getName]
    }
    foreach end $ends { dict set budget [get_full_name $end] [expr {[dict get $budget [get_full_name $end]] - $gone}] }
}
puts "hold trim: [llength $chains] chains of $before hold buffers, [llength $removed] to remove at a margin of $margin ps"
if {![llength $removed]} { exit }

# the nets on either side of each removed buffer; one of each pair survives remove_buffers and takes the loads
remove_fillers
global_route -start_incremental
set names [lsort -unique $removed]
set nets {}
foreach name $names {
    set inst [$block findInst $name]
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
# remove_buffers with no name would take every buffer, the clock tree's too
if {![llength $names]} { error "hold trim: no buffer named" }
remove_buffers {*}$names
set rerouted 0
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
set left 0
foreach inst [$block getInsts] { if {[is_hold $inst]} { incr left } }
puts "hold trim: $left hold buffers left, $rerouted nets to route again"
global_route -end_incremental
set pin_blockages [macro_pin_blockages]
detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1
if {[violations]} { detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1 }
foreach blockage $pin_blockages { odb::dbObstruction_destroy $blockage }
puts "hold trim route: [violations] violations left"
# every joined net must have its wires again
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "hold trim: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]" }

write_routed "hold trim"
puts "hold trim: worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
