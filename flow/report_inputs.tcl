# each input of the functional mode: the registers and other sinks that it reaches before its first register, the
# cells on its worst path, and that path's slack; an input that passes logic or reaches more than INPUT_REGISTERS_MAX
# registers is listed. REPORT_DATABASE names the database, and REPORT_CLOCK_TREE_BUILT is 1 after the clock tree
source flow/corners.tcl
read_db $::env(REPORT_DATABASE)
source flow/timing_setup.tcl
# propagated clocks once the tree is built
set ::clock_tree_built $::env(REPORT_CLOCK_TREE_BUILT)
source constraints/dtlb_func.sdc
estimate_parasitics -placement

set registers_max $::env(INPUT_REGISTERS_MAX)
set buffer_pattern {^(BUF|INV|HB)}
set summary [dict create]
foreach port_object [get_ports -filter "direction == input" {req* rsp* ats_* inv_* bus_in_* ring_in_*}] {
    set port [get_full_name $port_object]
    set registers [llength [get_fanout -from [get_ports $port] -endpoints_only -flat]]
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} { error "no timed path from $port" }
    set path [lindex $paths 0]
    set logic 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {![regexp $buffer_pattern [get_property [get_cells -of_objects $pin] ref_name]]} { incr logic }
    }
    set slack [get_property $path slack]
    regsub {\[[0-9]+\]$} $port {} bus
    if {![dict exists $summary $bus]} { dict set summary $bus [list 0 0 1e9 {}] }
    lassign [dict get $summary $bus] most_registers most_logic worst worst_end
    if {$registers > $most_registers} { set most_registers $registers }
    if {$logic > $most_logic} { set most_logic $logic }
    if {$slack < $worst} { set worst $slack; set worst_end [get_full_name [get_property $path endpoint]] }
    dict set summary $bus [list $most_registers $most_logic $worst $worst_end]
}

# by interface signal, the most over its bits
set listed 0
puts [format "%-20s %9s %6s %9s  %s" input registers logic "slack ps" "worst path ends at"]
foreach bus [lsort -dictionary [dict keys $summary]] {
    lassign [dict get $summary $bus] registers logic slack end
    set flag [expr {($logic > 0 || $registers > $registers_max) ? "listed" : ""}]
    if {$flag ne ""} { incr listed }
    puts [format "%-20s %9d %6d %9.1f  %s %s" $bus $registers $logic $slack $end $flag]
}
puts "inputs listed: $listed"
