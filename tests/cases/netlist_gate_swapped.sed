# bad netlist for the equivalence proof: the first two-input AND becomes an OR
0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
