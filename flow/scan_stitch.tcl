# scan chains by location after global placement: seven in the clk domain in strips from west to east, and one
# in the ring_clk domain; scan_in[i] and scan_out[i] end chain i, and scan_en gets a buffer tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_chains 7

# clock port behind a clock pin's net, through clock gates, buffers and inverters
proc clock_port {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 32} {incr hops} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    $inst setLocation [expr {$x - [$::buffer_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# serpentine in bands of eight rows, north to south or south to north
proc serpentine {flops direction} {
    set band [expr {round(2.16 * $::dbu)}]
    set bands [dict create]
    foreach flop $flops { dict lappend bands [expr {[lindex $flop 1] / $band}] $flop }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$east} { set row [lreverse $row] }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# down the west half of a strip and up the east half, so that both ends lie north near the scan pins
proc chain_order {flops} {
    set sorted [lsort -integer -index 0 $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] south] [serpentine [lrange $sorted $half end] north]
}

# flip-flops by domain; the first stages of the synchronizers and the spare flip-flops stay out of the chains, and
# the reset synchronizers have no scan twin
set domains [dict create clk {} ring_clk {}]
set excluded {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spares
        continue
    }
    if {[regexp {_sync\.stage1(\[[0-9]+\])?\$} $name]} {
        lappend excluded $name
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} { error "scan flip-flop $name is clocked from '$port', not clk or ring_clk" }
    dict lappend domains $port [concat [centre $inst] [list $inst]]
}
puts "scan: [llength [dict get $domains clk]] clk and [llength [dict get $domains ring_clk]] ring_clk flip-flops, [llength $excluded] synchronizer first stages and $spares spare flip-flops left out"
foreach name $excluded { puts "  left out $name" }

# chains 0 to 6 in strips of equal count from west to east, chain 7 the ring_clk domain
set clock_flops [lsort -integer -index 0 [dict get $domains clk]]
set count [llength $clock_flops]
set chains {}
for {set i 0} {$i < $clock_chains} {incr i} {
    set first [expr {$i * $count / $clock_chains}]
    set last [expr {($i + 1) * $count / $clock_chains - 1}]
    lappend chains [list clk [chain_order [lrange $clock_flops $first $last]]]
}
lappend chains [list ring_clk [chain_order [dict get $domains ring_clk]]]

set die [$block getDieArea]
set core [$block getCoreArea]
file mkdir build/dtlb/place
set listing [open build/dtlb/place/scan_chains.txt w]
puts $listing "chain\torder\tinstance\tdomain\tinverting"
set chain 0
foreach entry $chains {
    lassign $entry domain flops
    # scan_in[i] through a buffer beside its pin
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    set in_buffer [new_buffer scan_in_buffer_$chain [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * round(0.27 * $dbu)}]]
    connect [$in_buffer findITerm A] $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    connect [$in_buffer findITerm Y] $previous

    set order 0
    foreach flop $flops {
        set inst [lindex $flop 2]
        connect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
        # SDFH has QN only, so every flip-flop passes its bit on inverted; names as in the netlist, without the
        # database's escapes
        puts $listing "$chain\t$order\t[string map {\\ {}} [$inst getName]]\t$domain\tyes"
        incr order
    }

    # scan_out[i] from the buffer that drove it low, or a new one; synthesis drives them low through hold cells
    # (HB1xp67), which are buffers too
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set out_buffer [$driver getInst]
        connect [$out_buffer findITerm A] $previous
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        set pin_box [[lindex [$out_port getBPins] 0] getBBox]
        set out_buffer [new_buffer scan_out_buffer_$chain [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * round(0.27 * $dbu)}]]
        connect [$out_buffer findITerm A] $previous
        connect [$out_buffer findITerm Y] $out_net
    }
    puts [format "scan chain %d: %s, %d flip-flops, first %s, last %s" $chain $domain [llength $flops] \
        [[lindex $flops 0 2] getName] [[lindex $flops end 2] getName]]
    incr chain
}
close $listing

# what the stitch has left driving nothing goes: buffers and inverters that the timing-driven placement's repair put
# between a flip-flop's output and its own scan input, and a tie cell that held only the scan outputs low
source flow/unloaded.tcl
set removed 0
while {1} {
    set dead [lmap inst [unloaded_cells] { if {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} { set inst } else continue }]
    if {![llength $dead]} break
    foreach inst $dead {
        set nets [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach net $nets { if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net } }
        incr removed
    }
}
puts "scan stitch: $removed buffers, inverters and tie cells that drove nothing removed"

# scan_en: where the placer's repair has not yet done so, a tree of buffers, each driving at most 24 pins,
# clustered by halving the longer side
set fanout 24
proc clusters {loads} {
    if {[llength $loads] <= $::fanout} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [concat [centre [$iterm getInst]] [list $iterm]] }
}
set level 0
while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach cluster [clusters $loads] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster { lindex $load 0 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / double([llength $cluster]))}]
        set buffer [new_buffer scan_enable_buffer_${level}_$index $x $y]
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        connect [$buffer findITerm Y] $net
        foreach load $cluster { connect [lindex $load 2] $net }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    set loads $next
    incr level
}
foreach load $loads { connect [lindex $load 2] $enable_net }

# the tree as it stands: pins of flip-flops and clock gates, buffers, levels, and the largest fan-out
set pins 0
set buffers 0
set depth 0
set widest 0
set nets [list $enable_net]
while {[llength $nets]} {
    incr depth
    set next {}
    foreach net $nets {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            } else {
                incr pins
            }
        }
    }
    set nets $next
}
puts "scan enable: $pins pins under $buffers buffers in [expr {$depth - 1}] levels, at most $widest loads a net"
