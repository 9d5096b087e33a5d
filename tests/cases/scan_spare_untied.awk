# bad netlist for the scan check: the first spare flip-flop's scan input on scan_en instead of its tie
/^ *SDFH[A-Za-z0-9_]* +\\?spare_/ && !done { inside = 1 }
inside && /\.SI\(/ { done = sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); inside = 0 }
{ print }
END { if (!done) exit 1 }
