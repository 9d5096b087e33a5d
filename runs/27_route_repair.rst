Run 27: a repair round on the routed layout
===========================================

``make route gds`` in ``build/dtlb_final/tree`` at commit b92a4cd, from run 26's global routing, which is unchanged
and gives the same detailed route; the new ``flow/route_eco.tcl`` then runs in the route stage.

Cause
-----

Sign-off 05 failed slew on 19 scan-enable pins that detailed routing had pushed over the limit, and run 26 ended 19.5
ps short of setup after routing. Both are misses that only the routed wires show, so they are repaired on them.

Fix
---

The round reads the routed database and its extracted SPEF, and stops without writing anything when no pin is over
its slew limit and no end misses setup. Otherwise it takes the fill out, opens an incremental global route, repairs
slew and load with a tenth kept in hand and setup to 5 ps, and hold only where that broke it, legalises only the
cells that it added or resized (all others are locked for the legaliser), routes the touched nets again, fills and
writes the routed files. The same script on run 25's routed database, outside the repository, cleared its 19 slew
misses with one buffer and one resized cell, and kept setup at +10.7 ps.

Report lines
------------

::

    route eco: 0 pins over their slew limit on the extracted wires, worst setup slack -19.5 ps
    [INFO RSZ-0051] Resized 72 instances: 42 up, 0 up match, 7 down, 23 VT
    route eco: 73 cells added or resized
    route eco route: 0 violations left
    route eco: 0 pins over their slew limit after the repair
    worst slack max 4.49
    worst slack min 14.99

Before and after
----------------

================================ ============== ==============
figure                           run 26         run 27
================================ ============== ==============
WNS, TNS after routing           -19.5, -0.14   +4.5, 0
hold WNS                         +15.0          +15.0
pins over their slew limit       0              0
router violations                0              0
================================ ============== ==============

Failed or unchecked
-------------------

The base, routed again with the new stage in sign-off 03's clone, came out with the same routed DEF and netlist
(sha256), and the round wrote nothing (``route eco: 0 pins over their slew limit on the extracted wires, worst setup
slack 18.2 ps``). Sign-off 06 judges the final revision's layout of this run.
