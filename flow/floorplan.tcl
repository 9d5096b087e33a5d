source flow/libraries.tcl
read_verilog build/dtlb/synth/dtlb.v
link_design dtlb

# die and core on a grid of 2.16 um (40 sites, 8 rows, 45 M4 tracks), with a margin of one grid step;
# the core is the frozen outline for 48% with the scan-inserted base netlist, FLOORPLAN_CORE overrides it
set grid 2.16
lassign {174.96 228.96} core_width core_height
if {[info exists ::env(FLOORPLAN_CORE)]} { lassign $::env(FLOORPLAN_CORE) core_width core_height }
lassign [list $grid $grid [expr {$grid + $core_width}] [expr {$grid + $core_height}]] core_left core_bottom core_right core_top
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$core_right + $grid}] [expr {$core_top + $grid}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
source flow/timing_setup.tcl

# array field: per row two pairs whose pins face a compare channel, backs abutting, shifted west so that
# the west region is 17.28 um wide, as its units' area table gives at 65%, and the east region takes the rest;
# the rows keep a 15 um channel between them
set macro_width 16.72
set channel_width 12.0
set west_width 17.28
set field_width [expr {4 * $macro_width + 2 * $channel_width}]
set field_left [expr {$core_left + $west_width}]
set way_left [list \
    $field_left \
    [expr {$field_left + $macro_width + $channel_width}] \
    [expr {$field_left + 2 * $macro_width + $channel_width}] \
    [expr {$field_left + 3 * $macro_width + 2 * $channel_width}]]
set way_orientation {MY R0 MY R0}
set bank_bottom [list [expr {$core_bottom + 99.36}] $core_bottom]
set array_top [expr {[lindex $bank_bottom 0] + 84.0}]
set field_right [expr {[lindex $way_left 3] + $macro_width}]

foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {u_array_b([01])_w([0-3])\.} $name -> bank way]} { error "array macro $name has no bank and way in its name" }
    place_macro -macro_name $name -location [list [lindex $way_left $way] [lindex $bank_bottom $bank]] \
        -orientation [lindex $way_orientation $way] -exact
}

# payload column near the east edge, pins facing the release logic, bank 0 north
set payload_left [expr {$core_right - 14.364}]
set payload_bottom [list \
    [list [expr {[lindex $bank_bottom 0] + 6.48}] [expr {[lindex $bank_bottom 0] + 43.2}]] \
    [list [expr {$core_bottom + 8.64}] [expr {$core_bottom + 45.36}]]]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {u_payload_b([01])_h([01])\.} $name -> bank half]} { error "payload macro $name has no bank and half in its name" }
    place_macro -macro_name $name -location [list $payload_left [lindex $payload_bottom $bank $half]] -orientation R0 -exact
}

# scan flip-flops in place of the plain ones, before taps, grid and guides
source flow/scan_swap.tcl

# rows stop 1 um from every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1 -halo_width_y 1

source flow/pins.tcl
source flow/power.tcl
source flow/guides.tcl

file mkdir build/dtlb/floorplan
write_db build/dtlb/floorplan/dtlb.odb
write_def build/dtlb/floorplan/dtlb.def
report_design_area
