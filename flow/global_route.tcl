set database build/dtlb/cts/dtlb.odb
source flow/session.tcl
# settings of the router's own repairs come from the tools
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
file mkdir build/dtlb/global_route
file delete build/dtlb/global_route/congestion.rpt

# overflow is judged below, after the repairs, so that the congestion map is written either way
global_route -allow_congestion -verbose -congestion_report_file build/dtlb/global_route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# a fifth of each slew and load limit kept in hand for what detailed routing adds where it detours; the frozen
# netlist's routed wires otherwise broke the slew limit by up to 108 ps in the crowded west region
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
# the hold cells serve hold repair alone: one gives the delay of two or three of the smallest buffers
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7*}
global_route -start_incremental
# port buffers come after the last repair, which could otherwise take some out again
source flow/port_buffers.tcl
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_report_file build/dtlb/global_route/congestion.rpt
check_placement -verbose
source flow/unloaded.tcl
check_unloaded "global route"
check_unbuffered "global route"

write_def build/dtlb/global_route/dtlb.def
write_guides build/dtlb/global_route/dtlb.guide
source flow/congestion.tcl

estimate_parasitics -global_routing
report_design_area
report_stage_timing -hold

# detailed routing starts only from a global route without overflow, so the database is written only then; the
# router writes its report only where there is overflow
if {[file exists build/dtlb/global_route/congestion.rpt] && [file size build/dtlb/global_route/congestion.rpt] > 0} {
    puts "global route: overflow left, see build/dtlb/global_route/congestion.rpt"
    exit 1
}
write_db build/dtlb/global_route/dtlb.odb
