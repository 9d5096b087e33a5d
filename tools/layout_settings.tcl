# options of laypnr's own for the layout scripts in flow/, which flow/cts.tcl and flow/global_route.tcl read through
# LAYOUT_SETTINGS

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; unbounded, the trial netlist's port
# registers lay up to 37 ps from the mean arrival at the slow corner, and at 30 ps they stay within 25 ps
set clock_tree_options {-max_skew 30}

# set_opt_config -close_reachable 1, which closes every end within reach, is left out: on the same netlist it doubled
# the time of the tree and global route stages, added 0.9% of area, and left the routed slack no better
