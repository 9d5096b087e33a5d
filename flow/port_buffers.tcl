# a buffer at each port that switches and meets logic: inputs whose loads are not all buffers or inverters, and
# outputs driven by logic; the clocks have their trees, and scan_en and test_mode stay constant in every mode. The
# buffers come after the last repair, so they are of the fast threshold: a regular one took 61 ps on the worst path
# of run 13
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered {}

proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in {clk ring_clk scan_en test_mode} || [$bterm getSigType] in {POWER GROUND}} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[$bterm getIoType] eq "INPUT"} {
        if {![llength $loads] || ![llength [lmap iterm $loads { if {[is_buffer [$iterm getInst]]} continue else { set iterm } }]]} continue
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [is_buffer [$driver getInst]]} continue
    }
    # beside the pin, inside the core; placement moves it to a legal site
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    set inst [odb::dbInst_create $block $port_buffer port_buffer_[llength $buffered]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set inner [odb::dbNet_create $block port_buffered_[llength $buffered]]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        # the logic that also reads the output stays ahead of the buffer
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    lappend buffered $name
}
puts "port buffers: [llength $buffered] ports, such as [lrange $buffered 0 4]"
