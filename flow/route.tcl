set database build/dtlb/global_route/dtlb.odb
source flow/session.tcl
source flow/routed.tcl
file mkdir build/dtlb/route
set block [ord::get_db_block]

set pin_blockages [macro_pin_blockages]

detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1
# where the router stops on a few knots, a second call goes on from its wires and can open them
if {[violations]} { detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1 }
puts "route: [violations] violations left"

# the technology has no antenna rules, so this counts what the router left and stands for the repair
check_antennas -report_file build/dtlb/route/antennas.rpt
foreach blockage $pin_blockages { odb::dbObstruction_destroy $blockage }

write_routed route
