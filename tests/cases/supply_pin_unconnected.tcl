# bad power connection for the global placement check: one array way's VDD pin off its net
[[[ord::get_db_block] findInst u_array_b0_w2.u_macro] findITerm VDD] disconnect
