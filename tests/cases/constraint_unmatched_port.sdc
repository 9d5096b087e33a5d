# bad constraint for the global placement check: an exception on a port that the design lacks
set_false_path -hold -from [get_ports scan_enable]
