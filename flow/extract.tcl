# parasitics of the routed block from its final database, with the kit's one set of extraction rules
read_db $::env(VIEW_BUILD)/final/dtlb.odb
extract_parasitics -ext_model_file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_BUILD)/handoff/views/dtlb.spef
