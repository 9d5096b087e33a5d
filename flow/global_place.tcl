# global placement, the spare cells and the scan stitch as the first steps of flow/place.tcl, saved for the checks,
# the early sign-off and the equivalence proof
source flow/libraries.tcl
read_db build/dtlb/floorplan/dtlb.odb
source flow/timing_setup.tcl

source flow/port_registers.tcl
set held [place_port_registers]
global_placement -timing_driven -routability_driven -density 0.6
foreach inst $held { $inst setPlacementStatus PLACED }
source flow/spare_cells.tcl
source flow/scan_stitch.tcl
# the spare cells and the stitch's buffers, whose supply pins join their nets only here
global_connect
source flow/unloaded.tcl
check_unloaded "global placement"

file mkdir build/dtlb/global_place
write_db build/dtlb/global_place/dtlb.odb
write_def build/dtlb/global_place/dtlb.def
write_verilog build/dtlb/global_place/dtlb.v
