# bad netlist for the shift simulation: the 5000th scan input of the netlist tied low, which breaks one link
/\.SI\(/ && ++inputs == 5000 { tied = sub(/\.SI\([^)]*\)/, ".SI(1'b0)") }
{ print }
END { if (!tied) exit 1 }
