# a buffer at each port that meets logic. The buffers come after the last repair, so they are of the fast threshold:
# a regular one took 61 ps on the worst path of run 13
source flow/unbuffered.tcl
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered {}

foreach bterm [$block getBTerms] {
    if {![port_unbuffered $bterm]} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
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
