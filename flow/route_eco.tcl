# repair on the routed layout, where the extracted wires put pins over their slew limit or ends under 20 ps of setup
# slack: detailed routing detours nets in the crowded west beyond the fifth kept in hand at global routing, and
# moves setup by up to 30 ps either way from global routing's estimate. The margin keeps what release 1.0 signed off
# (+27.6 ps on the base): with thin cells the routed base stood at +11.7 ps, and three resized cells took it to +25.6.
# Nothing is written when nothing misses, so the routed files then stand as the route stage wrote them
set database build/dtlb/final/dtlb.odb
source flow/session.tcl
source flow/routed.tcl
read_spef -corner slow build/dtlb/route/dtlb.spef
read_spef -corner fast build/dtlb/route/dtlb.spef
set block [ord::get_db_block]

set misses [sta::max_slew_violation_count]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "route eco: $misses pins over their slew limit on the extracted wires, worst setup slack [format %.1f [expr {$setup * 1e12}]] ps, worst hold slack [format %.1f [expr {$hold * 1e12}]] ps"
if {$misses == 0 && $setup >= 20e-12 && $hold >= 0} { exit }

# every placed cell keeps its place; only the cells that repair adds or resizes are legalised
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin 25
# hold is repaired only where the setup repair broke it, since a margin here pads ends that already meet
if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold }
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        incr moved
    }
}
detailed_placement
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_route -end_incremental
puts "route eco: $moved cells added or resized"

set pin_blockages [macro_pin_blockages]
detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1
if {[violations]} { detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1 }
foreach blockage $pin_blockages { odb::dbObstruction_destroy $blockage }
puts "route eco route: [violations] violations left"

write_routed "route eco"
