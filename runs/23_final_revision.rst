Run 23: the final revision on run 22's flow
===========================================

``make final-tree`` at commit 6dda4f7 (the prefetch patch over the base), then ``make synth floorplan place cts
global-route route gds THREADS=4`` in ``build/dtlb_final/tree``, with the base's floorplan, pins, grid and flow.

Cause
-----

The final revision adds the prefetch detector, two probe registers and the allocation change on the miss file's loop.
This run measures its size in the frozen outline, the loop's placed slack and how far its timing stands from the
base's, before any closure work of its own.

Report lines
------------

::

    cells 89136
    registers 19185
    utilisation                                          53.1 %        <= 52 % MISS      (floorplan check)
    worst slack max -30.91                                                               (placement)
    u_lane1.walking to u_miss_file.l1_page[77]: 126.8 slack (MET)                       (placed loop)
    congestion: 175 of 2173 bins of 4.32 um ask for more than their free tracks on M2 to M7
    route: 0 violations left
    u_prefetch.drops_increment[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1298.46 1311.67  -13.21 (VIOLATED)

Before and after
----------------

The flow's own figures at SS for setup and FF for hold.

============================================ ============= ==============
figure                                       run 22 (base) run 23 (final)
============================================ ============= ==============
cells, registers after synthesis             82,389, 17,488 89,136, 19,185
utilisation at the floorplan                 48.8%         53.1%
WNS at placement (ideal clocks)              +46.4         -30.9
placed slack of the loop, lanes to miss file +98.8         +126.8
WNS after global routing and repair          +7.0          -57.2
bins over their free tracks                  58            175
router violations                            0             0
WNS, TNS after routing                       +18.2, 0      -13.2, -0.02
hold WNS after routing                       +13.9 ps      +14.2 ps
design area, utilisation                     27,910, 70%   29,425, 73%
============================================ ============= ==============

Failed or unchecked
-------------------

The floorplan check fails the final revision at 53.1% against the 52% that it holds at the floorplan; the outline was
frozen with the base at 47.8%, and the base itself has grown to 48.8% with the reset and port registers, the range
copies, and the final's patch came 11.7% over its planned area. The worst end after routing is the prefetch unit's
drop counter, from the stream register of the miss it follows. No sign-off check has run on this layout, and the
final revision's own closure (its timing, and a whole sign-off run of ``signoff/dtlb_final.toml``) is not done.
