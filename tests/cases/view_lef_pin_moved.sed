# bad LEF abstract for the view check: rsp0_valid moved 180 um south along the east edge
/^  PIN rsp0_valid$/,/^  END rsp0_valid$/s/RECT .*;/RECT  179.196 4.032 179.28 4.056 ;/
