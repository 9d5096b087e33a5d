# bad netlist for the Vt count: every second logic cell of regular or low threshold renamed to its SLVT twin
/^ [A-Za-z0-9]+_ASAP7_75t_[LR] / && !/^ (TAPCELL|FILLER|DECAP)/ && ++cells % 2 == 0 { sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ") }
{ print }
