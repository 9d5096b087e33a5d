source flow/libraries.tcl
read_db build/dtlb/floorplan/dtlb.odb
source flow/timing_setup.tcl

global_placement -timing_driven -routability_driven -density 0.6
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

file mkdir build/dtlb/place
write_db build/dtlb/place/dtlb.odb
write_def build/dtlb/place/dtlb.def

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk -format full_clock_expanded -fields {cap slew fanout} -digits 1

# miss-file loop: the lanes' hit bits into the miss file's allocation, and the miss file's own registers
report_checks -path_delay max -from [get_pins {u_lane0.*/CLK u_lane1.*/CLK}] -to [get_pins u_miss_file.*/D] -fields {cap slew fanout} -digits 1
report_checks -path_delay max -from [get_pins u_miss_file.*/CLK] -to [get_pins u_miss_file.*/D] -fields {cap slew fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# congestion after placement, by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file build/dtlb/place/congestion.rpt
