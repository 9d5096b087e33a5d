# the block's own timing at one corner for the view check: each port's worst setup and hold slack, and the early and
# late arrival at the register that the port budgets count from, first with the constraints' derates, then without
source flow/view_setup.tcl
set channel [open $handoff/views/block_timing_$corner.txt w]
# the register that the constraints chose, found again from the same state
foreach clock {clk ring_clk} { set reference($clock) [lindex [at_mean_arrival $clock] 3] }

proc write_timing {channel derate} {
    foreach clock {clk ring_clk} {
        set pin $::reference($clock)
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        puts $channel "reference $derate $clock [get_full_name $pin] $early $late"
    }
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        puts $channel [format "port %s %s %s %s %s" $derate [get_full_name $port] [get_property $port direction] \
            [expr {$setup eq "" ? "INF" : $setup}] [expr {$hold eq "" ? "INF" : $hold}]]
    }
}
# a model can't credit the clock path that an output's register shares with the reference register, so the block's
# timing is read without that credit too
set sta_crpr_enabled 0
write_timing $channel derated
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
write_timing $channel nominal
close $channel
