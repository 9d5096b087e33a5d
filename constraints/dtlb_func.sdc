# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# accelerator side
set accelerator_inputs [get_ports -filter "direction == input" {req0_* req1_* rsp0_* rsp1_*}]
set accelerator_outputs [get_ports -filter "direction == output" {req0_* req1_* rsp0_* rsp1_*}]
set_input_delay {*}$main_clock -max 400 $accelerator_inputs
set_input_delay {*}$main_clock -min 0 $accelerator_inputs
set_output_delay {*}$main_clock -max 400 $accelerator_outputs
set_output_delay {*}$main_clock -min 0 $accelerator_outputs

# link side: ATS and invalidation
set link_inputs [get_ports -filter "direction == input" {ats_* inv_*}]
set link_outputs [get_ports -filter "direction == output" {ats_* inv_*}]
set_input_delay {*}$main_clock -max 500 $link_inputs
set_input_delay {*}$main_clock -min 0 $link_inputs
set_output_delay {*}$main_clock -max 500 $link_outputs
set_output_delay {*}$main_clock -min 0 $link_outputs

# read-data bus
set_input_delay {*}$main_clock -max 500 [get_ports {bus_in_*}]
set_input_delay {*}$main_clock -min 0 [get_ports {bus_in_*}]
set_output_delay {*}$main_clock -max 450 [get_ports {bus_out_*}]
set_output_delay {*}$main_clock -min 0 [get_ports {bus_out_*}]

# register ring
set_input_delay {*}$ring_clock -max 2000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_*}]

# clock domain crossings
# configuration and the counter snapshot cross through two-stage synchronizers: bound the wire to one main clock period and drop hold
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets and test inputs
# the resets assert asynchronously into their synchronizers: bound them to one main clock period and drop hold
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# scan data comes from the tester on its chain's clock (chain 7 on ring_clk) and is held still around capture:
# bound it to one main clock period and drop hold
set_input_delay -clock clk 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock ring_clk 0 [get_ports {scan_in[7]}]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in*}]
set_false_path -hold -from [get_ports {scan_in*}]
set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out*}]
set_false_path -hold -to [get_ports {scan_out*}]
