# registers of each output interface, found by their connections (those that drive an output port through buffers
# and inverters alone). Each stands beside its pin, 1 um inside the core, held there while global placement draws
# its logic to it; flow/place.tcl frees them again for legalization and repair. A register whose fence does not
# reach its pin (the bus columns) stays to its fence. They take SDFHx4, whose clock-to-output at SS is the shortest
# of the four drives from 3 fF up, and a port loads 5 fF and its wire. The inputs' first registers are left to the
# placer: held beside their pins, the request ports' registers took more hold buffers on the paths that limit setup
# and missed it by 33 ps after routing (layout run 20)
proc is_register {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# the register that drives an output port through repeaters
proc output_register {bterm} {
    set net [$bterm getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 16} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[is_register $inst]} { return $inst }
        if {![is_repeater $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the point 1 um inside the core opposite a pin, and the direction into the core
proc inside_pin {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [[ord::get_db_block] getCoreArea]
    set inset [[ord::get_db_block] getDbUnitsPerMicron]
    if {$x <= [$core xMin]} { return [list [expr {[$core xMin] + $inset}] $y 1 0] }
    if {$x >= [$core xMax]} { return [list [expr {[$core xMax] - $inset}] $y -1 0] }
    if {$y >= [$core yMax]} { return [list $x [expr {[$core yMax] - $inset}] 0 -1] }
    return [list $x [expr {[$core yMin] + $inset}] 0 1]
}

proc in_fence {inst x y} {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} { return 1 }
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# clocks, resets and test ports, which have no interface registers
proc is_fixed_port {name} { regexp {^(clk|ring_clk|scan_.*|test_mode|rst_n|ring_rst_n)$} $name }

# beside the pins, held; returns the registers held
proc place_port_registers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set port_registers [dict create]
    set output_registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [is_fixed_port $name]} continue
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set registers [output_register $bterm]
        foreach inst $registers { dict set output_registers $inst 1 }
        foreach inst $registers {
            if {![dict exists $port_registers $inst]} { dict set port_registers $inst [inside_pin $bterm] }
        }
    }

    # slots of a register's width on the rows, nearest first, stepping into the core where a slot is taken
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set slot_width [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]
    set taken [dict create]
    set held {}
    set fenced 0
    foreach inst [lsort [dict keys $port_registers]] {
        lassign [dict get $port_registers $inst] x y step_x step_y
        if {[dict exists $output_registers $inst]} {
            regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
            $inst swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
        }
        if {![in_fence $inst $x $y]} {
            incr fenced
            continue
        }
        set row [expr {($y - [$core yMin]) / $row_height}]
        for {set depth 0} {1} {incr depth} {
            set slot [list [expr {$row + $depth * $step_y}] $depth]
            if {$step_y} { set slot [list [expr {$row + $depth * $step_y}] [expr {round(double($x - [$core xMin]) / $slot_width)}]] }
            if {![dict exists $taken $slot]} break
        }
        dict set taken $slot 1
        if {$step_x} {
            set left [expr {$step_x > 0 ? $x + $depth * $slot_width : $x - ($depth + 1) * $slot_width}]
            set bottom [expr {[$core yMin] + $row * $row_height}]
        } else {
            set left [expr {$x - $slot_width / 2}]
            set bottom [expr {[$core yMin] + ($row + $depth * $step_y) * $row_height}]
        }
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    puts "port registers: [dict size $port_registers] found, [llength $held] beside their pins ([dict size $output_registers] drive outputs), $fenced held to a fence that does not reach the pin"
    return $held
}
