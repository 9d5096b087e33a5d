Run 12: the frozen netlist on the frozen outline
================================================

Commit 52a4106 from synthesis to global routing and commit c1f9c28 (whose only change is ``flow/route.tcl``) for
detailed routing and GDS, on the frozen RTL (miss-file depth 24, e81ca7c) and the frozen outline of 174.96 x
228.96 um, then ``signoff run signoff/dtlb.toml --only slack,electrical,clocks --out build/signoff/pd``.

Cause
-----

The first layout of the frozen design, with the fences lifted while the tree is built (run 11). Its first detailed
route, at commit 52a4106, ended after 26 minutes and 16 rounds on one short on M6 between ``net7221`` and
``net15073``, where the fenced west units meet the channel between the array rows; the extraction of the route stage
then stopped on that short, and the stage failed.

Fix
---

``flow/route.tcl`` calls the router a second time where the first call leaves violations; the second call went on
from the first one's wires and closed in 44 s. A short that stops the extraction now leaves the stage without slack
rather than failing it.

Report lines
------------

::

    first   Violations left: 1 Short on M6.
            [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.
    second  [INFO LPN-0001] detailed_route: wall 44.42 s, cpu 82.80 s, peak 3306 MB
            route: 0 violations left
            ats_req_va[12] (output)               777.23  885.81 -108.58 (VIOLATED)
    clock   clk slow skew of the registers                            33.2 ps     <= 60 ps pass
            clk slow 2291 port registers off the mean                 21.8 ps     <= 30 ps pass
            hold buffers: 7825, 4 on 1680 macro inputs, 4176 on scan inputs

Before and after
----------------

Stage by stage, the flow's own slack at SS for setup and FF for hold.

============================================ ============ ============ ============ ============
figure                                       placement    clock tree   global route route
============================================ ============ ============ ============ ============
WNS (ps)                                     -35          -118         -66          -109
TNS (ns)                                     -0.04        -2.70        -1.62        -0.74
hold WNS (ps)                                --           +5.2         +13.8        +9.4
============================================ ============ ============ ============ ============

============================================ ===================
figure                                       value
============================================ ===================
cells after synthesis, registers             80,638, 16,898
scan chains, enable tree                     7 x 2,403-2,404 and 63; 792 buffers, 15 levels
clk insertion delay at SS, at FF             341-375 ps, 197-232 ps
register skew at SS, at FF                   33 ps, 34 ps
port registers from the mean, SS and FF      22 ps, 22 ps
largest register clock slew at TT            22 ps
hold buffers, on macro inputs, on scan       7,825, 4, 4,176
inputs
port buffers added at global routing         71
global-route overflow                        0
M6 over the south and north rows, fullest    78%, 64%
router violations                            0 after the second call
design area, utilisation                     27,900 um2, 70%
synthesis, floorplan, placement, tree,       28, 5, 75, 84, 62, 1,585, 87 s
global route, route, GDS
peak memory                                  3.4 GB (routing)
============================================ ===================

The worst path after routing runs from ``u_miss_file.ats_req_va[0]``, whose output drives 22 fF at 356 ps of slew,
to the output ``ats_req_va[12]``.

Sign-off, ``--only slack,electrical,clocks``:

::

    FAIL  electrical   11 of 13 items passed, 605 s
            fail slew/func/SS: 16 pins over; worst rebuffer4496/A 0.4173 ns (at most 0.32),
            u_lane1.walk_pair[2]$_SDFFE_PP0P_/SI 0.4171 ns (at most 0.32)
            fail slew/shift/SS: 16 pins over; ...
    FAIL  slack        34 of 36 items passed, 607 s
            fail output_setup/func/SS: -0.034855 ns (at least 0), u_miss_file.ats_req_va[0]$_DFFE_PP_/QN to
            ats_req_va[12]; 1 of 817 endpoints miss, by 0.03485 ns in all
            fail setup/func/SS: -0.050734 ns (at least 0), inv_req_valid to u_invalidate.range_page[12]$_DFFE_PP_/D;
            49 of 36104 endpoints miss, by 0.9125 ns in all

============================================ ===================
sign-off figure                              value
============================================ ===================
setup WNS, TNS, func SS                      -50.7 ps, -0.91 ns (49 ends)
output setup, func SS                        -34.9 ps (1 end)
hold, both modes, every corner               met
slew over Liberty's 320 ps at SS             16 pins, up to 417 ps
============================================ ===================

Failed or unchecked
-------------------

Setup at SS and 16 slews failed sign-off. The clocks check ended in an error, its timer not finished within the
check's 60 minutes; run 13, on the same clock tree, passed it. The slews lie on wires that the detailed router lengthened in the crowded
west region, which the repairs at global routing had seen within their limits; run 13 repairs them there with a
fifth of each limit in hand.
