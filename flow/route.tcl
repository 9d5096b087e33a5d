set database build/dtlb/global_route/dtlb.odb
source flow/session.tcl
source flow/routed.tcl
file mkdir build/dtlb/route
set block [ord::get_db_block]

# the macros' signal pins on M4 stand within 0.05 um of their own M4 supply stripes, so the router enters them
# along M4 from outside: a blockage of V4 over each pin edge keeps vias, and the metal around them, off the pins.
# The blockages guide this route alone and are removed after it
set cut [[ord::get_db_tech] findLayer V4]
set pin_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        lappend pin_blockages [odb::dbObstruction_create $block $cut [expr {[$box xMax] - 100}] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend pin_blockages [odb::dbObstruction_create $block $cut [$box xMin] [$box yMin] [expr {[$box xMin] + 100}] [$box yMax]]
    }
}

detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1
# where the router stops on a few knots, a second call goes on from its wires and can open them
if {[violations]} { detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1 }
puts "route: [violations] violations left"

# the technology has no antenna rules, so this counts what the router left and stands for the repair
check_antennas -report_file build/dtlb/route/antennas.rpt
foreach blockage $pin_blockages { odb::dbObstruction_destroy $blockage }

write_routed route
