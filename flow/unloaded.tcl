# cells whose outputs drive nothing: no output pin on a net with a load or a port. One used output of a cell with
# several (a full adder's carry, say) is enough, cells without outputs (fill, tap, decap) have nothing to drive, and
# spare cells wait unconnected for a change after routing
proc unloaded_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { set loaded 1 }
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} { set loaded 1 }
            }
            if {$loaded} break
        }
        if {$outputs && !$loaded} { lappend found $inst }
    }
    return $found
}

# stops the stage before it writes its database
proc check_unloaded {stage} {
    set cells [unloaded_cells]
    foreach inst $cells { puts "  [$inst getName] [[$inst getMaster] getName]" }
    puts "$stage: [llength $cells] cells whose outputs drive nothing"
    if {[llength $cells]} { exit 1 }
}

# on its own: UNLOADED_DATABASE, and UNLOADED_EDIT, a script that spoils it first to show that the check fails
if {[info exists ::env(UNLOADED_DATABASE)]} {
    source flow/libraries.tcl
    read_db $::env(UNLOADED_DATABASE)
    if {[info exists ::env(UNLOADED_EDIT)]} { source $::env(UNLOADED_EDIT) }
    check_unloaded "unloaded check"
}
