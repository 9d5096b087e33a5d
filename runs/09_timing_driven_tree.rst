Run 09: the timing-driven tree on a netlist that nearly meets
=============================================================

Commit 837c0ce, whose RTL is that of c750004 (release, ingress and invalidation changes), with the two settings of
run 07 taken out, from synthesis to GDS in 620 s, then ``signoff run signoff/dtlb.toml --only
slack,electrical,clocks``.

Cause
-----

This netlist met setup within 4% after placement (-35 ps). The router's tree builder then built a tree whose gated
branches (release positions, miss-file entries, counters) came 40 to 70 ps after the rest, although its skew was
bounded to 30 ps, and said the bound was kept. The registers spread over 90 ps at SS and port registers lay 45 ps
from the mean arrival. Sign-off's setup miss was small, but the clock report failed.

Fix
---

Tried on this run's placement, with the clock tree stage alone: no skew on purpose (``-useful_skew 0`` or
``-may_skew 0``) built the same tree. Building the tree without looking at the data paths (``-no_timing``) spread
the registers over 56 ps and left port registers 31 ps from the mean, with a setup TNS after the tree's repair of
0.5 ns against 5.6. The flow now builds the tree that way, and moves port registers of clk that lie over 20 ps from
the mean onto buffers of their own fed from their own branch (245 registers under 24 buffers here), which left them
within 21 ps. The first try of that step also moved the ring_clk port registers towards the clk mean and spread
ring_clk over 41 ps; the step now takes clk registers alone.

Report lines
------------

::

    [WARNING CTS-0912] The tree of clk has a skew of 88.6 ps, and routing may add 22.9 ps. That passes -max_skew.
    clk slow skew of the registers                            90.0 ps     <= 60 ps MISS
    clk slow 3367 port registers off the mean                 44.6 ps     <= 30 ps MISS
    PASS  electrical   13 of 13 items passed, 843 s
    FAIL  slack        35 of 36 items passed, 846 s
            fail setup/func/SS: -0.03023 ns (at least 0), ats_cpl_valid to u_miss_file.skid_size[10]$_DFFE_PP_/D;
            29 of 37031 endpoints miss, by 0.4762 ns in all
    no timing  clock tree: 24 buffers for 245 port registers over 20 ps from the mean
               clk slow 3367 port registers off the mean                 21.0 ps     <= 30 ps pass

Before and after
----------------

Clock tree stage on this run's placement, placement estimates of the wires.

============================================ ============ ============ ============
figure                                       timing tree  no timing    no timing,
                                                                       port buffers
============================================ ============ ============ ============
register skew at SS, at FF                   90, 74 ps    53, 48 ps    54, 45 ps
port registers from the mean, SS and FF      45, 31 ps    31, 25 ps    21, 16 ps
insertion delay at SS                        314-404 ps   --           357-411 ps
WNS, TNS after the tree's repair             -52, -5.6    -54, -0.48   -52, -0.45
hold WNS after the tree's repair             +2.0 ps      +8.2 ps      +8.3 ps
============================================ ============ ============ ============

The routed run with the timing-driven tree:

============================================ ===================
figure                                       value
============================================ ===================
WNS, TNS after placement                     -35 ps, -0.77 ns
WNS, TNS after routing, the flow's           -24 ps, -0.31 ns
sign-off setup WNS, TNS, func SS             -30.2 ps, -0.48 ns
sign-off setup ends missing                  29
sign-off hold, electrical                    met, passed
hold buffers, on macro inputs, on scan       9,780, 72, 5,115
inputs
port buffers added at global routing         98
M6 over the array rows, fullest cut          69%
router violations                            0
design area, utilisation                     28,323 um2, 72%
============================================ ===================

Failed or unchecked
-------------------

The flow's clock report failed on skew and port registers, and setup at SS failed sign-off by 30 ps. Sign-off's clocks
check was stopped in its audit when run 10 replaced this layout, so it gave no verdict; its audit of run 06 had not
ended after 47 minutes either. The cause of the late gated branches inside the tree builder was not found.
