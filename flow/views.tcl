# timing model of one corner of the routed block, in the functional mode
source flow/view_setup.tcl
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name dtlb_$corner -cell_name dtlb $handoff/views/dtlb_${corner}_written.lib
