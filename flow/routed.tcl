# the routed stages' writes and reports, for the route stage and its repair round
source flow/unloaded.tcl
source flow/unbuffered.tcl

proc violations {} {
    set channel [open build/dtlb/route/violations.rpt]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# the macros' signal pins on M4 stand within 0.05 um of their own M4 supply stripes, so the router enters them
# along M4 from outside: a blockage of V4 over each pin edge keeps vias, and the metal around them, off the pins.
# The blockages guide one route and are removed after it
proc macro_pin_blockages {} {
    set block [ord::get_db_block]
    set cut [[ord::get_db_tech] findLayer V4]
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            lappend blockages [odb::dbObstruction_create $block $cut [expr {[$box xMax] - 100}] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend blockages [odb::dbObstruction_create $block $cut [$box xMin] [$box yMin] [expr {[$box xMin] + 100}] [$box yMax]]
        }
    }
    return $blockages
}

# fill cells close the rows, which the rules on the wells and the sign-off's placement check want. Timing is read on
# extracted wires after the files are written, since extraction drops the router's patches; a short left by the
# router stops the extraction, and then the stage reports no slack
proc write_routed {stage} {
    filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
    global_connect
    check_placement -verbose
    check_unloaded $stage
    check_unbuffered $stage

    write_db build/dtlb/route/dtlb.odb
    write_def build/dtlb/route/dtlb.def
    file mkdir build/dtlb/final
    write_db build/dtlb/final/dtlb.odb
    write_def build/dtlb/final/dtlb.def
    # the netlist leaves out the fill and tap cells, which hold no logic
    write_verilog -remove_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
        TAPCELL_ASAP7_75t_R} build/dtlb/final/dtlb.v
    report_design_area

    if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
        puts "$stage: no extraction, so no slack ($message)"
        return
    }
    write_spef build/dtlb/route/dtlb.spef
    read_spef -corner slow build/dtlb/route/dtlb.spef
    read_spef -corner fast build/dtlb/route/dtlb.spef
    puts "$stage: [sta::max_slew_violation_count] pins over their slew limit"
    report_stage_timing -hold
}
