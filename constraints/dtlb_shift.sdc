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

# functional inputs: the tester's load procedure sets them once and holds them while the chains shift, so they
# carry no transition in this mode
set_case_analysis 0 [get_ports -filter "direction == input" {req0_* req1_* rsp0_* rsp1_* ats_* inv_* bus_in_* ring_in_*}]

# functional outputs: the scan flip-flops that drive them toggle while shifting, but the tester strobes none of them,
# so their paths are bounded by one shift period with hold dropped; the specification gives them no budget in this mode
set main_outputs [get_ports -filter "direction == output" {req0_* req1_* rsp0_* rsp1_* ats_* inv_* bus_out_*}]
set_output_delay -clock clk 0 $main_outputs
set_output_delay -clock ring_clk 0 [get_ports {ring_out_*}]
set_max_delay -ignore_clock_latency 10000 -to [concat $main_outputs [get_ports {ring_out_*}]]
set_false_path -hold -to [concat $main_outputs [get_ports {ring_out_*}]]

# scan ports: the tester drives scan data on its chain's clock (chain 7 on ring_clk) and holds it still around
# each shift edge, so the chains' ends are bounded by one shift period with hold dropped; the specification gives
# no port budget in this mode
set_input_delay -clock clk 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock ring_clk 0 [get_ports {scan_in[7]}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in*}]
set_false_path -hold -from [get_ports {scan_in*}]
set_max_delay -ignore_clock_latency 10000 -to [get_ports {scan_out*}]
set_false_path -hold -to [get_ports {scan_out*}]

# clock domain crossings
# no chain crosses a domain, and the functional synchronizers only shift: bound them to one shift period and drop hold
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
