Run 13: slew and load repaired with a margin at global routing
==============================================================

Run 12's database after the clock tree (commit 52a4106, frozen RTL and outline), then global routing, detailed
routing and GDS with the flow of commit 8876239, and ``signoff run signoff/dtlb.toml --only
slack,electrical,clocks``.

Cause
-----

Sign-off found 16 pins of run 12 over Liberty's slew limit of 320 ps, up to 417 ps, on scan links and buffers in
and near the fenced west region, where the detailed router detoured. The repairs at global routing had seen those
nets within their limits.

Fix
---

``flow/global_route.tcl`` repairs slew and load with a fifth of each limit in hand (``repair_design -slew_margin 20
-cap_margin 20``): 36 slews more at global routing, 23 buffers and 21 resized cells.

Report lines
------------

::

    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 23 nets.
    route: 0 violations left
    u_invalidate.inv_cpl_itag[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1257.46 1327.13  -69.67 (VIOLATED)

Before and after
----------------

The flow's own figures at SS for setup and FF for hold.

============================================ ============ ============
figure                                       run 12       run 13
============================================ ============ ============
WNS, TNS after global routing and repair     -66, -1.62   -87, -4.12
router violations after the first call       1            0
detailed routing                             1,520 + 44 s 985 s
WNS, TNS after routing                       -109, -0.74  -70, -1.28
hold WNS after routing                       +9.4 ps      +8.7 ps
pins over the slew limit after routing       16           0
worst end after routing                      ats_req_va   inv_cpl_itag
                                             [12]         [0]
hold buffers, on macro inputs, on scan       7,825, 4,    7,815, 4,
inputs                                       4,176        4,176
port buffers added at global routing         71           68
M6 over the south and north rows, fullest    78%, 64%     74%, 64%
design area, utilisation                     27,900, 70%  27,912, 70%
============================================ ============ ============

The clock tree is run 12's, so its figures stand: register skew 33 ps at SS and 34 ps at FF, port registers within
22 ps of the mean, at most 22 ps of clock slew at TT.

Sign-off, ``--only slack,electrical,clocks``:

::

    PASS  electrical   13 of 13 items passed, 821 s
    FAIL  slack        35 of 36 items passed, 823 s
            fail setup/func/SS: -0.0719 ns (at least 0), inv_req_valid to u_invalidate.inv_cpl_itag[0]$_DFFE_PP_/D;
            62 of 36104 endpoints miss, by 1.463 ns in all
    PASS  clocks       10 of 10 items passed, 4263 s
    figures: period_ns=1 setup_slack_ns=-0.0719 hold_slack_ns=0.004665

============================================ ============ ============
sign-off figure                              run 12       run 13
============================================ ============ ============
setup WNS, TNS, func SS                      -50.7, -0.91 -71.9, -1.46
ends missing setup                           49           62
output setup, func SS                        -34.9 ps     met
hold, both modes, every corner               met          met
pins over the slew limit                     16           0
electrical                                   failed       passed
clocks                                       no verdict   passed
clock latency, skew, port skew (SS)          --           331, 44, 21 ps
clock slew at register pins (TT)             --           22 ps
============================================ ============ ============

Run 12's clocks check ended in an error: its timer had not finished after the check's 60 minutes. Run 13's finished
in 71 minutes; with the same clock tree, its figures stand for run 12's too.

Failed or unchecked
-------------------

Setup at SS failed sign-off by 72 ps at the invalidation engine's registers fed from ``inv_req_valid`` (a 500 ps
input budget into logic in the fenced west region), 21 ps more than in run 12 after a different route. Setup at TT
and FF, the shift mode and hold met, the tightest hold 4.7 ps at FF.
