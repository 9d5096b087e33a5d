# bad database for the unloaded-cell check: a buffer added on scan_en with nothing on its output, scan_out[3] taken
# off its buffer, and a spare buffer, which the check leaves alone
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_en] getNet]
foreach name {unloaded_buffer spare_buffer} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $enable_net
    [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_output]
}
set port [$block findBTerm "scan_out\[3\]"]
puts "edit: scan_out\[3\] taken off [[[[$port getNet] getFirstOutput] getInst] getName]"
$port disconnect
