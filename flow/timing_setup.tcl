set ::clock_tree_built 0
read_sdc constraints/dtlb_func.sdc
source $platform/setRC.tcl

# thin cells crowd the pins; no new scan flops, clock gates or latches from repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# M1 carries the cells' pins and rails, so signal and clock routing runs from M2 up to the top layer M7
set_routing_layers -signal M2-M7 -clock M2-M7
