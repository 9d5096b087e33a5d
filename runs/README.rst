Layout runs
===========

Each run builds the trial netlist of its commit on the trial core of the floorplan document (``FLOORPLAN_CORE`` of
174.528 x 226.8 um) with ``make synth floorplan place cts global-route route gds``, eight threads, in a clean checkout
of that commit. Slack is the flow's own at the last stage reached, setup at SS and hold at FF, on extracted wires
after routing; sign-off figures stand in the records of the runs that had them. Area is that of the standard cells,
taps and macros, with the utilisation of the core.

======================== ========== ============ ========== ========= ========== ========== ============ ==============
run                      commit     stage        WNS (ps)   TNS (ns)  hold WNS   overflow   router       area (um2)
                                                                      (ps)                  violations
======================== ========== ============ ========== ========= ========== ========== ============ ==============
01 macro clock load      9e996eb    clock tree   -317       -106      +1         --         --           27,728 (70%)
02 macro pin edges       9e996eb    route        -318       -117      +1         0          2,443        27,433 (69%)
03 track adjustment      9e996eb    global route --         --        --         3,222      --           --
04 first routed layout   7da8941    GDS          -305 (1)   -63.9 (1) met (1)    0          0            27,460 (69%)
05 core timing RTL       4ca3813    GDS          -34        -0.52     +9.1       0          0            27,083 (68%)
06 skew bound, port      ebbec25    GDS          -20        -0.15     +11.1      0          0            27,381 (69%)
   buffers
======================== ========== ============ ========== ========= ========== ========== ============ ==============

(1) sign-off, ``--only slack,electrical,clocks``, setup in the functional mode at SS; hold met in both modes at every
corner.

Runs 01 to 03 ran the RTL of commit 9e996eb with the flow as it stood before commit 7da8941, and run 04 the same RTL
with the flow of 7da8941. Runs 05 and 06 took the RTL of their commits from synthesis: 3fca2bd's retimed core in
run 05, and in run 06 also the main-ready register of 1829466.

Records
-------

- Run 01: macro clock pins on the tree's own nets
- Run 02: router violations at the payload macros' pins
- Run 03: a quarter of the tracks held back at global routing
- Run 04: the first routed layout
- Run 05: the core timing RTL, tree unbounded
- Run 06: skew bound and port buffers
