# a layout session on a built clock tree: set database before sourcing. scan_en is left free, as at the clock tree,
# so that repairs keep the shift paths' hold
source flow/corners.tcl
read_db $database
source flow/timing_setup.tcl
source flow/report_timing.tcl
set ::clock_tree_built 1
source constraints/dtlb_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
