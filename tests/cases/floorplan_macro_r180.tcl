# bad floorplan for the floorplan check: one array way turned R180, its pins away from the compare channel
set macro [[ord::get_db_block] findInst u_array_b0_w1.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R180
