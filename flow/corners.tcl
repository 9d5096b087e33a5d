set platform /opt/orfs/flow/platforms/asap7
set library_folder $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# slow (SS) for setup and fast (FF) for hold; the memories have one typical view, read at both corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {L R} {
        read_liberty -corner $corner $library_folder/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        read_liberty -corner $corner $library_folder/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $library_folder/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_folder/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_folder/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $library_folder/fakeram_256x128.lib
    read_liberty -corner $corner $library_folder/fakeregfile_128x64.lib
}
