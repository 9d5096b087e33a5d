# the synthesis script with its inner stages written too, which guide eqcheck and leave the netlist as it is:
# gatesyn tools/synth_stages.tcl DESIGN_JSON OUTPUT_FOLDER STAGES_FOLDER
rename synthesize synthesize_without_stages
proc synthesize {args} { synthesize_without_stages {*}$args -stages [lindex $::argv 2] }
source tools/synth.tcl
