# bad placement for the global placement check: one array way turned R90, into the taps beside it
set macro [[ord::get_db_block] findInst u_array_b0_w1.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
