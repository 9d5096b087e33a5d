Sign-off 09: release 1.1's figures recorded
===========================================

``make signoff SIGNOFF_REVISIONS=dtlb SIGNOFF_FLAGS=--record``, then the same for ``dtlb_final``, in this repository
on layout run 31 (commit 55d0338; the later commits change no layout file): for each revision its hand-off views and
view check, ``signoff run signoff/NAME.toml -j 4 --record``, and the project's own checks on its routed layout. The
base ran from 17:18 to 18:22, the final from 18:26 to 19:42. The runs were not from a clean clone and not beside
the locked limits' own copy (the lock check compared the repository's copies, which equal the lock), and ``--record``
wrote the figures to ``runs/signoff.csv`` instead of comparing them.

Report lines
------------

::

    == dtlb: hand-off views
    view check: 1 misses                                  (SS input rsp0_ready setup budget: model 456.5, block 472.3 ps)
    == dtlb: signoff run signoff/dtlb.toml
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  crossings    7 of 7 items passed, 237 s
    PASS  placement    4 of 4 items passed, 376 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 722 s
    PASS  electrical   13 of 13 items passed, 1084 s
    PASS  parasitics   3 of 3 items passed, 1086 s
    PASS  slack        36 of 36 items passed, 1090 s
    PASS  corners      11 of 11 items passed, 1090 s
    PASS  bench        16 of 16 items passed, 1188 s
    PASS  power        4 of 4 items passed, 1246 s
    PASS  macros       11 of 11 items passed, 1258 s
    PASS  rtl          6 of 6 items passed, 1517 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  coverage     3 of 3 items passed, 1680 s
    PASS  routing      5 of 5 items passed, 3012 s
    PASS  gatesim      24 of 24 items passed, 3055 s
    PASS  drc          3 of 3 items passed, 3399 s
    PASS  mutants      2 of 2 items passed, 3725 s
    PASS  clocks       10 of 10 items passed, 3789 s
    PASS  exceptions   3 of 3 items passed, 3789 s
    PASS  constrained  19 of 19 items passed, 3790 s
    PASS  sdc          21 of 21 items passed, 3791 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN PASS
    FOUR STATE PASS
    SLVT share 0.0% against at most 35%: pass
    clock report: 0 missed
    floorplan check: 0 missed                                             (floorplan and placed halves)
    make signoff: FAILED

    == dtlb_final: hand-off views
    view check: every item passed
    == dtlb_final: signoff run signoff/dtlb_final.toml
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  structure    6 of 6 items passed, 102 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 244 s
    PASS  design       14 of 14 items passed, 249 s
    PASS  frozen       2 of 2 items passed, 360 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  lvs          7 of 7 items passed, 556 s
    PASS  power        4 of 4 items passed, 1159 s
    PASS  coverage     3 of 3 items passed, 1362 s
    PASS  rtl          6 of 6 items passed, 1464 s
    PASS  bench        16 of 16 items passed, 1540 s
    PASS  parasitics   3 of 3 items passed, 1545 s
    PASS  electrical   13 of 13 items passed, 1545 s
    PASS  ir           2 of 2 items passed, 1552 s
    PASS  slack        36 of 36 items passed, 1556 s
    PASS  corners      11 of 11 items passed, 1556 s
    PASS  macros       11 of 11 items passed, 1660 s
    PASS  routing      5 of 5 items passed, 3373 s
    PASS  gatesim      24 of 24 items passed, 3756 s
    PASS  drc          3 of 3 items passed, 4211 s
    PASS  exceptions   3 of 3 items passed, 4219 s
    PASS  constrained  19 of 19 items passed, 4219 s
    PASS  clocks       10 of 10 items passed, 4219 s
    PASS  sdc          21 of 21 items passed, 4220 s
    PASS  mutants      2 of 2 items passed, 4483 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtlb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SCAN PASS
    FOUR STATE PASS
    SLVT share 0.0% against at most 35%: pass
    clock report: 0 missed
    floorplan check: 0 missed                                             (floorplan and placed halves)
    make signoff: every check passed

Figures
-------

Release 1.0's from sign-off 08 in brackets. Power is split into what sign-off reports for the macros, the clock tree
and leakage; logic is the rest.

============================================= ===================================== =====================================
item                                          ``dtlb``                              ``dtlb_final``
============================================= ===================================== =====================================
setup, func, at SS, TT, FF                    +42.5, +173.2, +242.5 ps              +13.3, +145.4, +222.3 ps
                                              (+27.6, +187.1, +248.9)               (+6.1, +160.4, +229.9)
hold, func, at SS, TT, FF                     +40.5, +25.4, +14.2 ps                +41.2, +23.5, +11.9 ps
                                              (+39.4, +24.4, +13.9)                 (+43.1, +26.0, +14.3)
setup, shift, at SS                           +9.04 ns (+9.04)                      +9.03 ns (+8.94)
clock at SS: latency, skew, port skew         353, 36.2, 17.2 ps (347, 42.7, 22.3)  322, 44.8, 15.2 ps (342, 32.8, 14.2)
router violations, DRC                        0, 0                                  0, 0
static IR drop                                1.41% (1.41%)                         1.40% (1.43%)
power at the workload                         112.6 mW: macros 79.3, clock 7.3,     115.0 mW: macros 79.3, clock 7.4,
                                              logic 24.4, leakage 1.6 (112.9:       logic 26.6, leakage 1.6 (116.3:
                                              79.2, 7.3, 24.8, 1.6)                 79.3, 8.5, 26.9, 1.6)
cells                                         86,656 synthesised, 107,325 placed,   93,037 synthesised, 116,857 placed,
                                              17,488 registers                      19,239 registers
cell area                                     14,561 um2 (15,318)                   15,885 um2 (16,622)
rtl check                                     every point proved: 809 outputs,      every point proved: 809 outputs,
                                              17,488 registers, 1,696 macro inputs  19,239 registers, 1,696 macro inputs
coverage, lines and branches                  99.5%, 98.4%                          99.6%, 98.5%
mutants, all and control                      93% (28 of 30), 100% (90%, 100%)      93%, 100% with the prefetch runs;
                                                                                    90%, 95% by its own bench (87%, 95%)
prefetch gain                                 --                                    28 cycles (goal 24 to 31)
scan shift, own check                         8 chains, 0 misses                    8 chains, 0 misses
clock report, own check                       port registers 17.1 ps off the mean   port registers 12.1 ps off the mean
floorplan check, own check                    45.2%; east region 58.7%              49.0%; east region 64.2%
view check, own check                         every item at SS, TT and FF (1)       every item at SS, TT and FF
============================================= ===================================== =====================================

(1) After the correction of commit 65cebb2, by ``make check-views`` on the same layout; the run itself missed on
``rsp0_ready``, as above.

Failed or unchecked
-------------------

Both revisions pass every check of the sign-off command, the frozen pins and outline of the final among them, and
every own check; the base's ``make signoff`` ended FAILED on its views, which the mended model correction then
passed. These are record runs, not the release run: not from a clean clone, and figures written, not compared. The
final revision's hold slack at FF fell by 2.4 ps. Release 1.0's base noted two compare points resting on random
cycles (sign-off 08); this run's ``rtl`` check proves every point of both revisions.
