# scan chains again once the clock tree stands: each domain's flip-flops in the order of a depth-first walk of its
# tree, so that neighbours in a chain share a leaf buffer or clock gate, and a chain steps to the nearest leaf of
# the nearest branch. The clk order is cut into seven chains of equal count, ring_clk is chain 7. The
# chains keep their scan ports and the buffers at them; buffers that fed only scan inputs go. Each chain is listed
# again in build/dtlb/cts/scan_chains.txt
set block [ord::get_db_block]
set scan_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the loads of a clock net: its flip-flops, and the nets behind its buffers, inverters and clock gates
proc clock_loads {net} {
    set flops {}
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    list $flops [lmap net $nets { if {$net eq "NULL"} continue else { set net } }]
}

# box of the flip-flops under a clock net
proc tree_box {net} {
    if {[dict exists $::tree_boxes $net]} { return [dict get $::tree_boxes $net] }
    lassign [clock_loads $net] flops nets
    set box {}
    foreach inst $flops {
        lassign [location $inst] x y
        set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
            [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]] : [list $x $y $x $y]}]
    }
    foreach below $nets {
        set other [tree_box $below]
        if {![llength $other]} continue
        set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
            [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]] : $other}]
    }
    dict set ::tree_boxes $net $box
    return $box
}
set tree_boxes [dict create]

proc box_distance {box x y} {
    lassign $box left bottom right top
    expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}
}

# flip-flops under a clock net, depth first: from where the walk stands, the nearest of the net's own flip-flops and
# the boxes of the branches below it, until none is left
proc tree_walk {net position} {
    lassign [clock_loads $net] flops nets
    set items [concat [lmap inst $flops { list flop $inst }] [lmap below $nets { if {[llength [tree_box $below]]} { list net $below } else continue }]]
    set order {}
    while {[llength $items]} {
        lassign $position x y
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            lassign $item kind object
            if {$kind eq "flop"} {
                lassign [location $object] item_x item_y
                set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            } else {
                set distance [box_distance [tree_box $object] $x $y]
            }
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] kind object
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order $object
        } else {
            lappend order {*}[tree_walk $object $position]
        }
        if {[llength $order]} { set position [location [lindex $order end]] }
    }
    return $order
}

# source of every input pin but the scan inputs, through buffers, to prove afterwards that the reorder moved no
# functional load onto another flip-flop
proc net_source {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
        return [net_source [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$driver getMTerm] getName]"
}
proc functional_drivers {block} {
    set sources [dict create]
    set drivers [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {![dict exists $sources $net]} { dict set sources $net [net_source $net] }
            dict set drivers [$inst getName]/[[$iterm getMTerm] getName] [dict get $sources $net]
        }
    }
    return $drivers
}
set drivers_before [functional_drivers $block]
set scan_out_inputs [dict create]

# the flip-flops of the chains as the stitch after global placement left them: every scan flip-flop but the
# synchronizers' first stages and the spare flip-flops
set chained [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {_sync\.stage1(\[[0-9]+\])?\$|^spare_} [$inst getName]]} {
        dict set chained $inst 1
    }
}

set orders [dict create]
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    dict set orders $port [lmap inst [tree_walk $net [location [lindex [$net getITerms] 0 0]]] {
        if {![dict exists $chained $inst]} continue
        dict unset chained $inst
        set inst
    }]
}
if {[dict size $chained]} { error "scan reorder: [dict size $chained] scan flip-flops under neither clock tree, such as [[lindex [dict keys $chained] 0] getName]" }

set clock_chains 7
set clock_order [dict get $orders clk]
set count [llength $clock_order]
set chains {}
for {set i 0} {$i < $clock_chains} {incr i} {
    lappend chains [list clk [lrange $clock_order [expr {$i * $count / $clock_chains}] [expr {($i + 1) * $count / $clock_chains - 1}]]]
}
lappend chains [list ring_clk [dict get $orders ring_clk]]

# the old links: every scan input off its net, then the buffers that now drive nothing. Hold cells (HB) count as
# buffers: where the layout's repairs may use them, the placement's setup repair sizes the scan_out buffers to HB1xp67
foreach entry $chains {
    foreach inst [lindex $entry 1] { [$inst findITerm SI] disconnect }
}
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [regexp {^(scan_in_buffer_|clkbuf|port_clock_buffer|macro_clock_buffer)} [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        if {![llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} { lappend dead $inst $net }
    }
    if {![llength $dead]} break
    foreach {inst net} $dead {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

set listing [open build/dtlb/cts/scan_chains.txt w]
puts $listing "chain\torder\tinstance\tdomain\tinverting"
set core [$block getCoreArea]
set chain 0
set leaf_steps 0
foreach entry $chains {
    lassign $entry domain flops
    # scan_in[i] through the buffers that still hang on it, where repair has left any
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set loads [lmap iterm [$previous getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set leaf ""
    set order 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$leaf ne "" && $clock_net ne $leaf} { incr leaf_steps }
        set leaf $clock_net
        puts $listing "$chain\t$order\t[string map {\\ {}} [$inst getName]]\t$domain\tyes"
        incr order
    }
    # the buffer nearest the flip-flops on the way to scan_out[i] reads the new last one; where repair has left
    # none, the port gets a buffer of its own beside its pin. The walk steps back only over nets that lead to the
    # port alone: a repair buffer can also drive functional loads of the old last flip-flop, which must keep it.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set buffer ""
    set net [$out_port getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {$buffer eq ""} {
            if {[llength $loads] || [llength [$net getBTerms]] != 1} break
        } elseif {[llength $loads] != 1 || [llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
        dict set scan_out_inputs [$buffer getName]/A 1
        set net [[$buffer findITerm A] getNet]
    }
    if {$buffer eq ""} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block scan_out_reordered_$chain]
        $out_port connect $out_net
        set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$chain]
        set pin_box [[lindex [$out_port getBPins] 0] getBBox]
        $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $out_net
    }
    set input [$buffer findITerm A]
    dict set scan_out_inputs [$buffer getName]/A 1
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $previous
    puts [format "scan chain %d: %s, %d flip-flops, first %s, last %s" $chain $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $listing

set changed {}
dict for {pin driver} [functional_drivers $block] {
    if {[dict exists $scan_out_inputs $pin] || ![dict exists $drivers_before $pin]} continue
    if {[dict get $drivers_before $pin] ne $driver} { lappend changed "$pin from [dict get $drivers_before $pin] to $driver" }
}
if {[llength $changed]} { error "scan reorder: [llength $changed] functional inputs changed their driver, such as [lindex $changed 0]" }
set links [expr {[llength $clock_order] + [llength [dict get $orders ring_clk]] - [llength $chains]}]
puts "scan reorder: $removed buffers on the old links removed, $leaf_steps of $links links between two clock nets"
