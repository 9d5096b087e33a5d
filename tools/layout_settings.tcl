# options of laypnr's own for the layout scripts in flow/, which flow/cts.tcl reads through LAYOUT_SETTINGS

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; unbounded, the trial netlist's port
# registers lay up to 37 ps from the mean arrival at the slow corner, and at 30 ps they stay within 25 ps
set clock_tree_options {-max_skew 30}
