# checks of the globally placed database: constraints that match nothing, unconstrained endpoints, supply pins and
# macros; CHECK_SDC lists the constraint files of one mode, and CHECK_EDIT is a script that spoils the database first
# to show that a check fails
source flow/libraries.tcl
read_db build/dtlb/global_place/dtlb.odb
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set misses 0
proc result {item figure limit pass} {
    puts [format "%-44s %14s %14s %s" $item $figure $limit [expr {$pass ? "pass" : "MISS"}]]
    if {!$pass} { incr ::misses }
}
proc listing {lines} {
    foreach line [lrange $lines 0 9] { puts "  $line" }
    if {[llength $lines] > 10} { puts "  and [expr {[llength $lines] - 10}] more" }
}

# constraints: each file read without a word from the timer, which warns of every object that matches nothing
set ::clock_tree_built 0
foreach file $::env(CHECK_SDC) {
    with_output_to_variable messages { read_sdc $file }
    set lines [split [string trim $messages] \n]
    result "$file warnings" [llength $lines] 0 [expr {![llength $lines]}]
    listing $lines
}

# endpoints: no data pin or output untimed, no register unclocked
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock }
set lines [split [string trim $messages] \n]
set names [lmap line $lines { if {[string match "  *" $line]} { string trim $line } else continue }]
result "unconstrained endpoints, unclocked registers" [llength $names] 0 [expr {![llength $lines]}]
listing $lines

# supply pins: every one on a supply net of its kind, and each supply net's grid in one piece
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
result "supply pins off their net ($supply_pins pins)" [llength $open_pins] 0 [expr {![llength $open_pins]}]
listing $open_pins
# the standard cells are off their rows until detailed placement, so the grid is checked as at the floorplan
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    result "$net grid in one piece" [expr {$failed ? "no" : "yes"}] yes [expr {!$failed}]
    if {$failed} { puts "  $message" }
}

# macros: fixed, not turned, inside the core, and legal where the placement check sees them alone
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
result macros [llength $macros] 12 [expr {[llength $macros] == 12}]
set loose {}
set turned {}
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend turned "[$inst getName] [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
result "macros not fixed" [llength $loose] 0 [expr {![llength $loose]}]
listing $loose
result "macros turned by 90 degrees" [llength $turned] 0 [expr {![llength $turned]}]
listing $turned
result "macros outside the core" [llength $outside] 0 [expr {![llength $outside]}]
listing $outside
# the standard cells are not legalized before detailed placement, so they leave this session's copy; the spare
# cells are legalized when they are made, and the database refuses to destroy those under dont_touch, so they stay
# and are judged with the macros and taps
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set failed [catch {check_placement -verbose} message]
result "macros and taps legal" [expr {$failed ? "no" : "yes"}] yes [expr {!$failed}]

puts "global placement check: $misses missed"
exit [expr {$misses ? 1 : 0}]
