Run 24: the final revision with its stream compares in L2
=========================================================

``make final-tree`` at commit 9d6cf95, then ``make synth floorplan place cts global-route route gds THREADS=4`` in
``build/dtlb_final/tree``, as run 23 but for the prefetch patch of commit 9b78a42.

Cause
-----

Run 23 ended routed at -13.2 ps, its worst end the prefetch unit's drop counter. Its placed report (ideal clocks, -30.9
ps) showed the path: a stream register, the 16-to-1 read by the registered stream, a 74-bit compare, the consecutive
and probe decisions, the probe load, and the drop count's six-input sum; the probe load also enables the 75-bit probe
registers. The page order of the two lanes (a 51-bit compare) and the compare between the lanes (a 52-bit increment and
compare) joined the same decision.

Fix
---

The patch reads the stream registers and makes every compare in L2, from the lanes' registered decisions, and
registers the outcomes with the key, so that the detect stage starts from registers. The stream register now holds the
last miss's key, so that page plus one is checked bit by bit with no carry chain, with a bypass when the detect stage
writes the stream that L2 reads; the unit keeps its own copy of the lanes' stream in L1 and L2. The port behaviour is
unchanged: the 18 bench runs give the same logs, and a lockstep simulation of the old unit against the new on random
inputs (six seeds of a million cycles each, outside the repository) found no difference. The drop count was left in
its cycle, because the interface specification counts each drop in the cycle of its outcome.

Report lines
------------

::

    cells 89122
    registers 19213
    worst slack max 39.18                                                                (placement)
    u_lane1.walking to u_miss_file (placed loop)                      143.7   slack (MET)
    congestion: 254 of 2173 bins of 4.32 um ask for more than their free tracks on M2 to M7
    worst slack max -0.77                                                                (global route, repaired)
    route: 0 violations left
    worst slack max 16.00
    worst slack min 8.94

Before and after
----------------

The flow's own figures at SS for setup and FF for hold.

============================================ ============== ==============
figure                                       run 23         run 24
============================================ ============== ==============
cells, registers after synthesis             89,136, 19,185 89,122, 19,213
prefetch unit cells, registers               5,031, 1,500   5,554, 1,528
utilisation at the floorplan                 53.1%          53.1%
WNS at placement (ideal clocks)              -30.9          +39.2
worst prefetch end at placement              -30.9          +56.9
placed slack of the loop, lanes to miss file +126.8         +143.7
WNS after global routing and repair          -57.2          -0.8
bins over their free tracks                  175            254
router violations                            0              0
WNS, TNS after routing                       -13.2, -0.02   +16.0, 0
hold WNS after routing                       +14.2          +8.9
design area, utilisation                     29,425, 73%    29,243, 73%
============================================ ============== ==============

Failed or unchecked
-------------------

The floorplan check still reads 53.1% against its 52%. Congestion rose to 254 bins over their free tracks, which
the router cleared. Sign-off 04 judged this layout and found its routed netlist unequal to its synthesis, which the scan reorder had
caused (run 25).
