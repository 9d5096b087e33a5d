source flow/corners.tcl
read_db build/dtlb/global_route/dtlb.odb
source flow/timing_setup.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
source constraints/dtlb_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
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

proc violations {} {
    set channel [open build/dtlb/route/violations.rpt]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}
detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1
# where the router stops on a few knots, a second call goes on from its wires and can open them
if {[violations]} { detailed_route -output_drc build/dtlb/route/violations.rpt -verbose 1 }
puts "route: [violations] violations left"

# the technology has no antenna rules, so this counts what the router left and stands for the repair
check_antennas -report_file build/dtlb/route/antennas.rpt
foreach blockage $pin_blockages { odb::dbObstruction_destroy $blockage }

# fill cells close the rows, which the rules on the wells and the sign-off's placement check want
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db build/dtlb/route/dtlb.odb
write_def build/dtlb/route/dtlb.def
file mkdir build/dtlb/final
write_db build/dtlb/final/dtlb.odb
write_def build/dtlb/final/dtlb.def
# the netlist leaves out the fill and tap cells, which hold no logic
write_verilog -remove_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L TAPCELL_ASAP7_75t_R} \
    build/dtlb/final/dtlb.v

report_design_area

# timing on extracted wires, after the files are written, since extraction drops the router's patches; a short
# left by the router stops the extraction, and then the stage reports no slack
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "route: no extraction, so no slack ($message)"
} else {
    write_spef build/dtlb/route/dtlb.spef
    read_spef -corner slow build/dtlb/route/dtlb.spef
    read_spef -corner fast build/dtlb/route/dtlb.spef
    report_stage_timing -hold
}
