# bad database for the unbuffered-port check: inv_req_valid's loads and inv_req_ready's driver brought to the ports
# past every buffer and hold cell between them
set block [ord::get_db_block]

set port [$block findBTerm inv_req_valid]
set net [$port getNet]
while {![port_unbuffered $port]} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            $load disconnect
            $load connect $net
        }
        puts "edit: inv_req_valid taken off [$inst getName]"
        $iterm disconnect
    }
}

set port [$block findBTerm inv_req_ready]
while {![port_unbuffered $port]} {
    set inst [[[$port getNet] getFirstOutput] getInst]
    set inner [[$inst findITerm A] getNet]
    $port disconnect
    $port connect $inner
    puts "edit: inv_req_ready taken off [$inst getName]"
}
