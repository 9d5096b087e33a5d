# gatesyn script: gatesyn tools/synth.tcl DESIGN_JSON OUTPUT_FOLDER
lassign $argv design_json output_folder
set platform /opt/orfs/flow/platforms/asap7
set library_folder $platform/lib/NLDM

set_thread_count 8

# design files: top-level "top" and "files" of the design description, read without a JSON package
proc top_level_value {text key} {
    set depth 0
    set value {}
    set taking 0
    foreach token [regexp -all -inline {"(?:[^"\\]|\\.)*"|[][{}]} $text] {
        if {$token in {"\{" "\["}} {
            incr depth
        } elseif {$token in {"\}" "\]"}} {
            incr depth -1
            if {$taking && $depth == 1} { return $value }
        } elseif {$taking} {
            lappend value [string range $token 1 end-1]
            if {$depth == 1} { return [lindex $value 0] }
        } elseif {$depth == 1 && $token eq "\"$key\""} {
            set taking 1
        }
    }
    error "the design description has no top-level $key"
}
set channel [open $design_json]
set description [read $channel]
close $channel
set top [top_level_value $description top]
set files [top_level_value $description files]

# slow corner, low and regular threshold; the first file sets the units (ps, fF), memories last
foreach vt {L R} {
    read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $library_folder/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $library_folder/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $library_folder/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $library_folder/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $library_folder/fakeram_256x128.lib
read_liberty $library_folder/fakeregfile_128x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# the thinnest cells (xp33, xp25, xp2) crowd the pins; from xp5 up they route clean and take 4 to 5% off the cell area
# (layout runs 30 and 31). Flip-flops only of kinds that have a scan twin (DFFHQN to SDFH after the floorplan)
set_dont_use {*xp33*_ASAP7* *xp25*_ASAP7* *xp2*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# registers keep their names, count and polarity, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# logic is optimised across the units, and every cell keeps its unit's name for the layout's region guides
set_keep_hierarchy -all -across

read_rtl -top $top {*}$files
link_design $top

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

set ::clock_tree_built 0
read_sdc -read_dir /opt/signoff constraints/dtlb_func.sdc

synthesize -effort medium

file mkdir $output_folder
write_netlist -flat -paths -noattr $output_folder/$top.v
write_cell_counts -netlist $output_folder/$top.v -top $top $output_folder/cell_counts.txt
report_results
