# openroad: picture of a saved stage, and its cell density in bins for flow/density_map.py
set stage $::env(PICTURE_STAGE)
set folder [file normalize $::env(PICTURE_FOLDER)]
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def build/dtlb/$stage/dtlb.def
file mkdir $folder

# the supply straps hide the cells and the signal wires; display controls take effect here only as options of
# save_image, since a session without a window ignores set_display_controls
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $folder/dtlb_$stage.png

# standard-cell area in square bins of 4.32 um, over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round(4.32 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set area [lrepeat [expr {$columns * $rows}] 0.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin)}]
    set row [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin)}]
    set index [expr {$row * $columns + $column}]
    lset area $index [expr {[lindex $area $index] + double([$box getDX]) * [$box getDY]}]
}
set channel [open build/dtlb/$stage/density.csv w]
puts $channel "columns,rows,bin_um"
puts $channel "$columns,$rows,4.32"
for {set row 0} {$row < $rows} {incr row} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend line [format %.3f [expr {[lindex $area [expr {$row * $columns + $column}]] / (double($bin) * $bin)}]]
    }
    puts $channel [join $line ,]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel "macro,[expr {double([$box xMin] - [$core xMin]) / $dbu}],[expr {double([$box yMin] - [$core yMin]) / $dbu}],[expr {double([$box getDX]) / $dbu}],[expr {double([$box getDY]) / $dbu}]"
}
close $channel
