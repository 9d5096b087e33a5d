Run 10: the tree built without timing, port registers on buffers of their own
=============================================================================

Commit a689a5c, whose RTL is that of fbbe5a5 (release and miss-file changes), from synthesis to GDS in 340 s. The
tree was built without looking at the data paths (``-no_timing``), and port registers over 20 ps from the mean moved
onto buffers of their own.

Cause
-----

The fixes of run 09, tried there on one placement, on a new netlist from synthesis.

Fix
---

None that held. The netlist met setup after routing (+16.6 ps, the flow's own), but its tree spread the registers
over 97 ps at SS and left port registers 56 ps from the mean: the 369 port registers moved onto 29 buffers did not
come back within 30 ps, and the tree's repair moved others. Its leaves reached the lanes' registers, which stand in
fenced compare channels that take no clock buffer, at up to 97 ps of slew at SS and 92 ps at TT, over sign-off's
60 ps at TT. Tried on this run's placement, leaves aimed at 40 ps of slew (``-max_sink_slew 40``) and sink clusters
no wider than 20 um kept the slew within 53 ps at TT, the registers within 49 ps and the port registers within 27 ps
at the tree stage; run 11 took these.

Report lines
------------

::

    [INFO CTS-0901]  Latency 380.8 - 436.6 ps, skew 55.8 ps, largest slew at a register 98.8 ps, wire 56637 um
    clock tree: 29 buffers for 369 port registers over 20 ps from the mean
    clk slow skew of the registers                            97.1 ps     <= 60 ps MISS
    clk slow 2299 port registers off the mean                 55.5 ps     <= 30 ps MISS
    TT clock slew: max 92.027313 ps, 280 over 60 ps
    with sink slew and cluster width  TT clock slew: max 52.7 ps

Before and after
----------------

============================================ ============ ============ ============
figure                                       this run     leaves at    leaves at 40 ps,
                                                          40 ps        clusters of 20 um
============================================ ============ ============ ============
largest register clock slew at SS, builder's 98.8 ps      70.6 ps      58.7 ps
largest register clock slew at TT            92 ps        64 ps        53 ps
registers over 60 ps at TT                   280          9            0
register skew at SS, at FF (tree stage)      97, 82 ps    66, 57 ps    49, 51 ps
port registers from the mean, SS and FF      56, 56 ps    19, 21 ps    20, 27 ps
WNS after the tree's repair                  +1.9 ps      +7.4 ps      +14.5 ps
============================================ ============ ============ ============

The routed run:

============================================ ===================
figure                                       value
============================================ ===================
WNS, TNS after placement                     +30.6 ps, 0
WNS, TNS after routing, the flow's           +16.6 ps, 0
hold WNS after routing, the flow's           +8.3 ps
port buffers added at global routing         116
M6 over the array rows, fullest cut          72%
router violations                            0
design area, utilisation                     28,397 um2, 72%
============================================ ===================

Failed or unchecked
-------------------

The clock report failed on skew and port registers, and the clock slew at TT stood over 60 ps by the flow's own
estimate. Sign-off was started and stopped during its timing, when the tree settings above replaced this layout.
