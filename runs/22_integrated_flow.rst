Run 22: output registers, scan order, grid and strip together
=============================================================

The RTL of commit 057d87a with the flow of commit 254b33e, ``make synth floorplan place cts global-route route gds``
at eight threads; sign-off 03 is ``make signoff`` on a clean checkout of commit 6dda4f7, which rebuilds this layout.

Cause
-----

Run 15 met setup by the flow's timer, but kept 8,951 hold buffers (5,444 on scan inputs), and its east region stood
65.5% dense after placement, over the floorplan check's 65%. Run 20 showed that holding the inputs' first registers
beside their pins cost the request ports 33 ps of setup, through the hold buffers of their pin paths.

Fix
---

Run 16's output registers beside their pins, without the input registers; run 17's scan order along the clock tree;
run 21's power grid; and the ring node's strip cut from 10.8 to 2.7 um (7% dense before), so that the strip's halves
below it gain 8.1 um.

Report lines
------------

::

    port registers: 805 found, 261 beside their pins (805 drive outputs), 544 held to a fence that does not reach the pin
    scan reorder: 130 buffers on the old links removed, 2359 of 17470 links between two clock nets
    congestion: 58 of 2173 bins of 4.32 um ask for more than their free tracks on M2 to M7
    route: 0 violations left
    worst slack max 18.23
    worst slack min 13.85
    hold buffers: 4601, 15 on 1680 macro inputs, 128 on scan inputs
    east density (9872 of 15508 um2)                     63.7 %      <= 65.0 % pass

Before and after
----------------

The flow's own figures at SS for setup and FF for hold.

============================================ ============= =============
figure                                       run 15        run 22
============================================ ============= =============
WNS at placement (ideal clocks)              +35.8         +46.4
WNS after the tree's repair                  +22.9         +1.4
WNS after global routing and repair          +9.2          +7.0
bins over their free tracks                  67            58
detailed routing                             85 s          31 s
router violations                            0             0
WNS, TNS after routing                       +34.9, 0      +18.2, 0
hold WNS after routing                       +8.7 ps       +13.9 ps
hold buffers, on scan inputs                 8,951, 5,444  4,601, 128
hold buffers in the bus stage 1 column       --            3,166 (89.6% dense)
east, west region density after placement    65.5%, 55.7%  63.7%, 51.6%
register skew, port registers off the mean   31, 16 ps     35, 15 ps
worst output slack (ats_req)                 --            +98 ps
worst input slack (req0)                     --            +24 ps
design area, utilisation                     28,226, 70%   27,910, 70%
============================================ ============= =============

Failed or unchecked
-------------------

The bus stage 1 column holds 3,166 of the hold buffers, the ``bus_in`` bits' hold against a 0 ps minimum input delay,
at 89.6% density. The request inputs keep the smallest input slack, 24 ps by the flow's timer. Sign-off figures come
from sign-off 03.
