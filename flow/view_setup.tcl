# one corner of the routed block for its views: VIEW_BUILD, the build folder, and VIEW_CORNER, ss, tt or ff
set platform /opt/orfs/flow/platforms/asap7
set library_folder $platform/lib/NLDM
set build $::env(VIEW_BUILD)
set corner $::env(VIEW_CORNER)
set process [string toupper $corner]
set handoff $build/handoff

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# one corner a session: with several loaded, every view takes the slow corner's clock to output. The first file sets
# the units (ps, fF); the memories have one typical view, read at every corner
foreach vt {L R} {
    read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    read_liberty $library_folder/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $library_folder/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library_folder/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library_folder/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
}
read_liberty $library_folder/fakeram_256x128.lib
read_liberty $library_folder/fakeregfile_128x64.lib

read_db $build/final/dtlb.odb
# the budgets count from the built tree's mean arrival, so the wires are read before the constraints
read_spef $handoff/dtlb_$corner.spef
set ::clock_tree_built 1
read_sdc $handoff/views/dtlb_func.sdc
set_propagated_clock [all_clocks]
