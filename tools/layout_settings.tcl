# options of laypnr's own for the layout scripts in flow/, which flow/cts.tcl and flow/global_route.tcl read through
# LAYOUT_SETTINGS

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; unbounded, the trial netlist's port
# registers lay up to 37 ps from the mean arrival at the slow corner, and at 30 ps they stay within 25 ps
set clock_tree_options {-max_skew 30}

# laypnr's repairs stop where a further step costs more area than its slack is worth, which left five ends of the
# trial netlist up to 13 ps short at sign-off; this closes every end within reach, for a little more area
set_opt_config -close_reachable 1
