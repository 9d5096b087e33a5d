# abstract of the routed block: its pins, supply pins and each routing layer it uses blocked over the die
read_db $::env(VIEW_BUILD)/final/dtlb.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_BUILD)/handoff/dtlb.lef
