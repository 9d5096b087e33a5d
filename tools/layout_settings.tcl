# options of laypnr's own for the layout scripts in flow/, which flow/cts.tcl and flow/global_route.tcl read through
# LAYOUT_SETTINGS

# laypnr's tree builder spends skew on timing unless told otherwise. -max_skew 30 kept run 06's registers within 28 ps,
# but on the netlist of run 09 the tree spread them over 89 ps all the same, the gated branches late, and put port
# registers 45 ps from the mean arrival; -no_timing, which builds the tree without looking at the data paths, spread
# them over 56 ps and took the setup TNS after the tree's repair from 5.6 to 0.5 ns. Its leaves then reached the
# lanes' registers at up to 97 ps of slew at SS and 92 ps at TT, over sign-off's 60 ps there: -max_sink_slew 40
# keeps them within 59 ps at SS and 53 ps at TT, with the clusters of flow/cts.tcl no wider than 20 um
set clock_tree_options {-max_skew 30 -no_timing -max_sink_slew 40}

# set_opt_config -close_reachable 1, which closes every end within reach, is left out: on the same netlist it doubled
# the time of the tree and global route stages, added 0.9% of area, and left the routed slack no better
