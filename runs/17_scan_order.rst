Run 17: scan chains in the order of the clock tree
==================================================

Run 16's flow with ``flow/scan_reorder.tcl`` in the clock tree stage, the frozen netlist of this commit from
synthesis to global routing, four threads; a first version of the walk (run 17a) was replaced before routing.

Cause
-----

Run 13 needed 7,815 hold buffers, 4,176 of them on scan inputs, and the baseline of run 16 the same. The chains are
stitched by location after global placement, before the tree exists, so a link joins two flip-flops on leaves of
different branches as often as not, and in shift each such link is a hold path across the tree's skew. 1,711 of the
hold buffers stood in the west units' fence, where the worst setup paths run, and the west region went from 55%
after placement to 65% after global routing. With the port registers of run 16 the scan inputs took 5,070.

Fix
---

``flow/scan_reorder.tcl`` orders the chains again once the tree stands, before the tree stage's repairs: it walks
each clock's tree depth first from its port and, from where the walk stands, takes the nearest of a net's own
flip-flops and of the boxes of the branches below it, so that neighbours share a leaf buffer or clock gate and a
step to another leaf goes to the nearest one. The clk order is cut into seven chains of equal count, ring_clk stays
chain 7, and the synchronizers' first stages stay out. The buffers that fed only the old links go, and each chain
keeps its scan ports and the buffers at them. Run 17a walked each net's flip-flops first and then its branches in
the order of their buffers' places, which tripled the scan wiring.

Report lines
------------

::

    scan chain 0: clk, 2403 flip-flops, ...
    scan chain 7: ring_clk, 63 flip-flops, ...
    scan reorder: 112 buffers on the old links removed, 2207 of 16880 links between two clock nets
    hold buffers: 4839, 41 on 1680 macro inputs, 74 on scan inputs
    hold buffers in the fences: bus_stage1 3293 (88.4 % dense), ..., west_units 725 (60.5 % dense)

Before and after
----------------

The flow's own figures after global routing, setup at SS and hold at FF; densities as ``flow/check_floorplan.tcl``
measures the regions (the west region includes the B1 column).

============================================ ============ ============ ============ ============
figure                                       baseline     run 16       run 17a      run 17
============================================ ============ ============ ============ ============
hold buffers                                 7,815        10,134       5,212        4,839
on scan inputs                               4,176        5,070        6            74
on macro inputs                              4            24           16           41
in the west units' fence                     1,711        1,941        826          725
in the B1 column                             2,775        3,620        3,583        3,293
west region density                          64.7%        66.6%        64.5%        64.3%
B1 column density                            85.6%        94.1%        93.3%        89.0%
links between two clock nets                 --           --           2,209        2,207
scan links, flip-flop to scan input          28,145 um    29,378 um    81,473 um    49,419 um
links over 20 um, longest                    67, 77 um    89, 82 um    768, 266 um  260, 191 um
WNS, TNS                                     -68, -3.06   -12, -0.02   -35, -0.22   -2.2, -0.004
hold WNS                                     +12.9        +15.0        +13.7        +12.8
global-route bins over their free tracks     94           95           109          105
design area                                  27,912 um2   28,136 um2   27,662 um2   27,732 um2
============================================ ============ ============ ============ ============

The west region is 54.7% dense after placement in runs 16 and 17 (55.0% in the baseline). The registers keep their
clocks: insertion 336 to 371 ps at SS, skew 34 ps at SS and 29 ps at FF, port registers within 14 ps of the mean.

The flow repairs hold with ``scan_en`` free, so the shift links are repaired with the functional paths; sign-off
judges both modes at every corner on run 19's routed layout.

Failed or unchecked
-------------------

The hold buffers left are on the inputs: 3,293 in the B1 column hold ``bus_in``, whose hold budget of 0 ps counts
from the mean arrival against the 5% derate, the 8 ps uncertainty and the flow's 15 ps margin (six or seven buffers a
bit), and about 1,000 more stand between the other inputs (ATS completion, invalidation and accelerator requests)
and their registers' enable multiplexers. The B1 column is 89% dense after global routing. An early clock for those
registers is run 18. The scan wiring is 1.8 times that of the chains by location, and the global route has 11 more
bins over their free tracks. The scan shift of the new chains is checked on run 19's routed netlist.
