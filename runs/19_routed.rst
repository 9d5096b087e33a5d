Run 19: port registers and scan order routed
============================================

The frozen netlist of commit 6f3a792 from synthesis to GDS with the flow of runs 16 and 17 and the shared timing
report, four threads, then ``signoff run signoff/dtlb.toml --only slack,electrical`` on a copy of the project in the
run's own folder. The machine ran other jobs at a load of 15 to 43 meanwhile, so the times are long.

Cause
-----

Runs 16 and 17 were judged at global routing; sign-off's slack and electrical checks and the project's own checks
judge the routed layout.

Fix
---

None beyond runs 16 and 17.

Report lines
------------

::

    [WARNING DRT-9910] 52 violations are left after 22 rounds; this call does not close the route.
      14 at ( 17.49 89.47 ) - ( 18.62 90.68 ): more nets than tracks
    route: 19 violations left
    route: no extraction, so no slack (RCX-0577)
    FAIL  slack        35 of 37 items passed, 1373 s
            fail setup/func/SS: -0.00177 ns (at least 0), inv_req_valid to u_invalidate.range_page[40]$_DFFE_PP_/D;
            4 of 36104 endpoints miss, by 0.003037 ns in all
    FAIL  electrical   13 of 15 items passed, 1369 s
            fail pending/slew/func/SS: nothing fails under the pending row dtlb:electrical:slew/func/SS: remove the row
    SCAN PASS

Before and after
----------------

Sign-off, functional mode unless named; run 13 is the delivered layout.

============================================ ============ ============
figure                                       run 13       run 19
============================================ ============ ============
setup WNS, TNS, func SS                      -71.9, -1.46 -1.8, -0.003
ends missing setup                           62           4
setup WNS at TT, at FF                       met          +148, +227 ps
output setup, func SS                        met          +61 ps (``inv_req_ready``)
output hold, func FF                         met          +41 ps
hold, both modes, every corner               met, +4.7 ps met, +7.4 ps (FF)
shift mode setup, SS                         met          +9,027 ps
pins over the slew or load limit             0            0 (worst slew 252 ps of 320)
router violations                            0            19
detailed routing                             985 s        1,645 + 858 s
============================================ ============ ============

The flow's figures of the same layout: register insertion 336 to 371 ps at SS, skew 34 ps at SS and 29 ps at FF,
port registers within 14 ps of the mean, 4,839 hold buffers (74 on scan inputs, 41 on macro inputs, 725 in the west
units' fence, 3,293 in the B1 column), 27,732 um2 of cells and macros (69%). ``make check-floorplan``,
``report-clocks CLOCK_STAGE=final``, ``check-vt`` (no SLVT) and ``check-scan`` on the routed netlist with the clock
tree stage's chains (seven of 2,403 or 2,404 on clk, one of 63 on ring_clk) passed, and ``check-scan-bad`` failed
its bad inputs as it should.

Failed or unchecked
-------------------

The route did not close: 19 shorts and spacing faults stay at the east edge of the B1 column beside the channel
between the array rows (x 17.3 to 19.3 um, y 85 to 94 um), the place that the floorplan document names as the
fullest, where runs 13 and 14 closed after 16 and 26 minutes. That spot holds 357 cells against the baseline's 318:
the bus inputs' hold buffers, one more a bit than in the baseline (six rather than five for most bits, since the
column's clock lands a few ps later against the mean at FF), fill the column to 89% against 86%. The flow's own
extraction stopped on the shorts, so the route stage has no slack; sign-off extracted the layout with them. The
layout is not deliverable. Setup at SS still misses by 1.8 ps at four of the invalidation engine's range registers
from ``inv_req_valid``, which the RTL of commit 057d87a puts behind a port register (run 20). Sign-off's pending
list keeps three rows under which nothing fails on this layout (output setup, and slew in both modes, at SS).
Clocks, routing, LVS and the other sign-off checks were not run.
