# clocks: the tester shifts both domains at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode: the chains are selected, the reset synchronizers are bypassed and both resets are held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have typical views only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# scan chains: seven on clk and one on ring_clk, at a fifth of the shift period on the tester's side
set main_chains {0 1 2 3 4 5 6}
set ring_chain 7
foreach chain $main_chains {
    set_input_delay {*}$main_clock -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$main_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$main_clock -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$main_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ring_clock -max 2000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_clock -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clock -max 2000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clock -min 0 [get_ports "scan_out\[$ring_chain\]"]

# functional ports, loose against the shift period
set main_inputs [get_ports -filter "direction == input" {req0_* req1_* rsp0_* rsp1_* ats_* inv_* bus_in_*}]
set main_outputs [get_ports -filter "direction == output" {req0_* req1_* rsp0_* rsp1_* ats_* inv_* bus_out_*}]
set_input_delay {*}$main_clock -max 500 $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max 500 $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_*}]

# clock domain crossings
# no chain crosses a domain, and the functional synchronizers only shift: bound them to one shift period and drop hold
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
