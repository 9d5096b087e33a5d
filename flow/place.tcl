source flow/libraries.tcl
read_db build/dtlb/floorplan/dtlb.odb
source flow/timing_setup.tcl
source flow/report_timing.tcl

source flow/port_registers.tcl
set held [place_port_registers]
global_placement -timing_driven -routability_driven -density 0.6
foreach inst $held { $inst setPlacementStatus PLACED }
source flow/spare_cells.tcl
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
source flow/unloaded.tcl
check_unloaded place

file mkdir build/dtlb/place
write_db build/dtlb/place/dtlb.odb
write_def build/dtlb/place/dtlb.def

estimate_parasitics -placement
report_design_area
report_stage_timing -paths 20 -expanded -group clk

# miss-file loop: the lanes' hit bits into the miss file's allocation, and the miss file's own registers
report_checks -path_delay max -from [get_pins {u_lane0.*/CLK u_lane1.*/CLK}] -to [get_pins u_miss_file.*/D] -fields {cap slew fanout} -digits 1
report_checks -path_delay max -from [get_pins u_miss_file.*/CLK] -to [get_pins u_miss_file.*/D] -fields {cap slew fanout} -digits 1

# congestion after placement, by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file build/dtlb/place/congestion.rpt
