source flow/libraries.tcl
read_verilog build/dtlb/synth/dtlb.v
link_design dtlb

# die and core, on a grid of 2.16 um (40 sites, 8 rows, 45 M4 tracks)
set grid 2.16
set core {2.16 2.16 155.088 200.88}
initialize_floorplan -site asap7sc7p5t -die_area {0 0 157.248 203.04} -core_area $core
source $platform/openRoad/make_tracks.tcl
source flow/timing_setup.tcl
lassign $core core_left core_bottom core_right core_top

# array field: per row two pairs whose pins face a compare channel, backs abutting, shifted west
set macro_width 16.72
set channel_width 12.0
set field_left [expr {$core_left + 25.056}]
set way_left [list \
    $field_left \
    [expr {$field_left + $macro_width + $channel_width}] \
    [expr {$field_left + 2 * $macro_width + $channel_width}] \
    [expr {$field_left + 3 * $macro_width + 2 * $channel_width}]]
set way_orientation {MY R0 MY R0}
set bank_bottom [list [expr {$core_bottom + 99.36}] $core_bottom]
set field_right [expr {[lindex $way_left 3] + $macro_width}]

foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {u_array_b([01])_w([0-3])\.} $name -> bank way]} { error "array macro $name has no bank and way in its name" }
    place_macro -macro_name $name -location [list [lindex $way_left $way] [lindex $bank_bottom $bank]] \
        -orientation [lindex $way_orientation $way] -exact
}

# payload column near the east edge, pins facing the release logic, bank 0 north
set payload_left 140.724
set payload_bottom {{108.0 144.72} {10.8 47.52}}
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
