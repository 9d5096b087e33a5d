# ports that switch and meet logic: an input with a load that is not a buffer, inverter or hold cell, or an output
# driven by anything else. The clocks have their trees, and scan_en and test_mode stay constant in every mode
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc port_unbuffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk ring_clk scan_en test_mode} || [$bterm getSigType] in {POWER GROUND}} {
        return 0
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { return 1 }
        }
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && ![is_buffer [$driver getInst]]}
}

# stops a stage after the port buffers before it writes: a later repair or the hold trim can take a port's buffer out
proc check_unbuffered {stage} {
    set ports [lmap bterm [[ord::get_db_block] getBTerms] { if {[port_unbuffered $bterm]} { $bterm getName } else continue }]
    foreach name $ports { puts "  $name" }
    puts "$stage: [llength $ports] ports that meet logic unbuffered"
    if {[llength $ports]} { exit 1 }
}

# on its own: UNBUFFERED_DATABASE, and UNBUFFERED_EDIT, a script that spoils it first to show that the check fails
if {[info exists ::env(UNBUFFERED_DATABASE)]} {
    source flow/libraries.tcl
    read_db $::env(UNBUFFERED_DATABASE)
    if {[info exists ::env(UNBUFFERED_EDIT)]} { source $::env(UNBUFFERED_EDIT) }
    check_unbuffered "unbuffered check"
}
