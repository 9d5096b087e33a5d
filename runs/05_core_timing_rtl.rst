Run 05: the core timing RTL, tree unbounded
===========================================

Commit 4ca3813, whose RTL is that of 3fca2bd (release, ingress, miss file and invalidation retimed), from synthesis
to GDS with ``make synth floorplan place cts global-route route gds``, 567 s in all.

Cause
-----

The new RTL left the release unit's port path shorter, and the layout met setup within 35 ps after routing. Its
clock tree, built with the tree builder's own skew budget, spread the registers' arrivals over 74 ps at the slow
corner and put port registers up to 37 ps from the mean arrival, where the specification allows 30 ps. The clock
report failed on both.

Fix
---

The tools' settings bound the tree's skew to 30 ps (``-max_skew``, an option of the router's own), which run 06
takes. Its scratch run on the same placement put the port registers within 24 ps of the mean, spread the registers
over 51 ps, and left setup after the tree's repair unchanged (-165 ps), at 1,500 more hold buffers.

Report lines
------------

::

    clk slow skew of the registers                            74.4 ps     <= 60 ps MISS
    clk slow 3105 port registers off the mean                 37.3 ps     <= 30 ps MISS
      farthest u_bus_pipeline.stage2_data[289]$_DFF_P_
    hold buffers: 7370, 4 on 1680 macro inputs, 3893 on scan inputs
    route   [INFO DRT-0199]   Number of violations = 0.
            worst slack max -34.21   worst slack min 9.14   tns max -521.73

Before and after
----------------

The first column is run 04 (RTL of 9e996eb), the second this run; slack is the flow's own, at SS for setup and FF
for hold.

============================================ ============ ============
figure                                       run 04       run 05
============================================ ============ ============
cells after synthesis                        76,971       71,776
slack at synthesis                           -759 ps      -164 ps
WNS, TNS after placement                     -268, -51.6  -165, -22.7
WNS, TNS after the tree and its repair       -325, -86.1  -166, -33.7
WNS, TNS after global routing and repair     -329, -101   -75, -5.4
WNS, TNS after routing, extracted            --           -34, -0.52
hold WNS after routing                       --           +9.1 ps
M6 over the south row, fullest cut           99%          73%
router violations, rounds' time              0, 914 s     0, 63 s
design area, utilisation                     27,460, 69%  27,083, 68%
register skew at SS, tree stage              51 ps        74 ps
port registers from the mean at SS           27 ps        37 ps
hold buffers, on macro inputs, on scan       8,909, 65,   7,370, 4,
inputs                                       5,193        3,893
============================================ ============ ============

Failed or unchecked
-------------------

The clock report failed on skew and on the port registers. Sign-off was not run on this layout. The ports without
a buffer, which sign-off found in run 04, were still there.
