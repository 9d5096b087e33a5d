Run 15: port registers, reset registers and range copies
========================================================

The RTL of commit 057d87a with the flow of the frozen outline, ``make synth floorplan place cts global-route route
gds`` at eight threads, then the whole sign-off run 02 on its layout (commit b0d114c).

Cause
-----

Sign-off 01 and runs 12 to 14 failed setup on paths from ``inv_req_valid``: the handshake fanned out into the load
enables of the invalidation's range and tag registers, which sit in the fenced west region, up to 72 ps short of the
link side's 500 ps input budget. The crossings check failed because the synchronized main reset reached 3,528 clock-gate
enables and memory controls through logic. The first placement of the changed RTL then showed a second cause: the
range registers fed the compares of the release unit across the die (211 of the 300 worst paths at placement, worst
-81 ps).

Fix
---

- Each unit, and the top's main-ready register, takes the synchronized reset through a reset register of its own.
- The invalidation request passes a port register loaded in every cycle; the engine takes it a cycle after the
  handshake. The completion buffer's free entry loads the pins in every cycle, so no pin reaches a load enable.
- Each lane, the miss file and the release unit copy the invalidation's range beside their compares.

Report lines
------------

::

    cells 82389
    registers 17488
    worst slack max 35.77                                      (placement, ideal clocks)
    worst slack max 22.86                                      (after the clock tree's repair)
    congestion: 67 of 2173 bins of 4.32 um ask for more than their free tracks on M2 to M7
    worst slack max 9.16                                       (global routing, after repair)
    route: 0 violations left
    worst slack max 34.90                                      (after routing, extracted)
    worst slack min 8.70
    crossings    7 of 8 items passed    (placed netlist; the eighth is the pending row that no longer fails)

Before and after
----------------

The flow's own figures at SS for setup and FF for hold; run 13 took run 12's placement and tree.

============================================ ============= =============
figure                                       run 13        run 15
============================================ ============= =============
cells, registers after synthesis             80,638, 16,898 82,389, 17,488
WNS, TNS at placement (ideal clocks)         -34.5, -0.04  +35.8, 0
WNS, TNS after the tree's repair             -118, -2.70   +22.9, 0
WNS, TNS after global routing and repair     -87, -4.12    +9.2, 0
bins over their free tracks, tightest        94, 147%      67, 132%
detailed routing                             985 s         85 s
router violations                            0             0
WNS, TNS after routing                       -70, -1.28    +34.9, 0
hold WNS after routing                       +8.7 ps       +8.7 ps
hold buffers, on scan inputs                 7,815, 4,176  8,951, 5,444
register skew, port registers off the mean   33, 22 ps     31, 16 ps
design area, utilisation                     27,912, 70%   28,226, 70%
============================================ ============= =============
