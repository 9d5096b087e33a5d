Run 01: macro clock pins on the tree's own nets
===============================================

RTL of commit 9e996eb, placed with the scan chains stitched, flow of the clock tree before commit 7da8941. Figures at
the clock tree stage, on placement parasitics.

Cause
-----

The first tree hung each macro clock pin straight on the nearest register net of the clk tree, one level up. A
macro clock pin loads 25 fF, as much as forty registers, and two ways shared a net, so the subtrees below those
nets slowed: the registers of the south lane reached 616 ps at the slow corner against a mean near 430 ps. The
scan links and the lanes' inputs then missed hold by up to 163 ps, and hold repair added 11,331 buffers.

Fix
---

Each macro clock pin gets a buffer of its own beside the macro, fed from the nearby tree net whose arrival, with
that buffer and its wires, comes nearest to the registers' mean at the slow corner; a second choice uses the delay
that the first one shows. The tree is built of low-threshold ``BUFx12`` in place of the regular-threshold ones.

Report lines
------------

::

    before  network latency u_lane1.replace_pointer[0]$_SDFFE_PP0P_/CLK   615.30
            hold repair: 0 | ... | -163.271 | -57399.939 | u_lane1.walk_phase$_SDFFE_PP0P_/SI
            [INFO RSZ-0032] Inserted 11262 hold buffers.
    after   [INFO CTS-0901]  Latency 317.5 - 369.5 ps, skew 52.0 ps, largest slew at a register 60.2 ps
            hold repair: 0 | ... | -60.287 | -29889.237 | u_bus_pipeline.stage1_data\[379\]$_DFF_P_/D

Before and after
----------------

============================================ ============ ============
figure                                       before       after
============================================ ============ ============
tree buffers                                 BUFx12 RVT   BUFx12 LVT
insertion delay at SS, the builder's         376-446 ps   318-370 ps
skew at SS, the builder's                    69.5 ps      52.0 ps
register arrivals at SS (report)             --           310-362 ps
hold WNS before repair, FF                   -163 ps      -60 ps
hold buffers after repair                    11,331       7,638
hold buffers on the 1,680 macro inputs       --           7
setup WNS after repair, SS                   -317 ps      -330 ps
============================================ ============ ============

Failed or unchecked
-------------------

The first run stopped in its closing reports on an option that the router does not take, so its setup figure is
the last row of the repair table. The macro clocks of the second run still came 3 to 42 ps late, since the first
guess of the buffer's delay was 20 ps; the second choice of run 04 brought them within 25 ps of the mean.
