Sign-off 11: release 1.2's figures recorded
===========================================

``make signoff SIGNOFF_REVISIONS=dtlb SIGNOFF_FLAGS=--record``, then the same for ``dtlb_final``, in this repository
on layout run 32: for each revision its hand-off views and view check, ``signoff run signoff/NAME.toml -j 4 --record``,
and the project's own checks on its routed layout. The base ran from 00:09 to 00:59 at commit 6635378, the final from
01:33 to 02:34 at commit 16f4afb; no layout file changed between them, and the final's clock tree stage, rerun
for the scan reorder's change, gave a database equal in content to the one before, so its later stages did not rerun.
The runs were not from a clean clone and not beside the locked limits' own copy (the lock check compared the
repository's copies, which equal the lock), and ``--record`` wrote the figures to ``runs/signoff.csv`` instead of
comparing them.

A first base run on the sources of commit 147e07b (23:07 to 23:56) also passed, with 90% and 85% of the mutants caught: four
mutants of the same-port logic survived, which the bench's chains beyond waiting reads now catch (commit 1352f8d), and
the run was made again.

Report lines
------------

::

    == dtlb: hand-off views
    view check: every item passed
    == dtlb: signoff run signoff/dtlb.toml
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  crossings    7 of 7 items passed, 116 s
    PASS  frozen       2 of 2 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  placement    4 of 4 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 341 s
    PASS  bench        16 of 16 items passed, 444 s
    PASS  grid         7 of 7 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 741 s
    PASS  parasitics   3 of 3 items passed, 743 s
    PASS  slack        36 of 36 items passed, 746 s
    PASS  corners      11 of 11 items passed, 746 s
    PASS  coverage     3 of 3 items passed, 948 s
    PASS  rtl          7 of 7 items passed, 962 s
    PASS  power        4 of 4 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1588 s
    PASS  macros       11 of 11 items passed, 1774 s
    PASS  routing      5 of 5 items passed, 1901 s
    PASS  gatesim      24 of 24 items passed, 2590 s
    PASS  clocks       10 of 10 items passed, 2649 s
    PASS  exceptions   3 of 3 items passed, 2650 s
    PASS  constrained  19 of 19 items passed, 2650 s
    PASS  sdc          21 of 21 items passed, 2650 s
    PASS  drc          3 of 3 items passed, 2800 s
    PASS  mutants      2 of 2 items passed, 2952 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dtlb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    == dtlb: check-scan
    SCAN PASS
    == dtlb: check-four-state
    FOUR STATE PASS
    == dtlb: check-vt
    SLVT share 0.0% against at most 35%: pass
    == dtlb: report-clocks
    clock report: 0 missed
    == dtlb: check-floorplan
    floorplan check: 0 missed
    floorplan check: 0 missed
    make signoff: every check passed

    == dtlb_final: hand-off views
    view check: every item passed
    == dtlb_final: signoff run signoff/dtlb_final.toml
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  crossings    7 of 7 items passed, 174 s
    PASS  design       14 of 14 items passed, 198 s
    PASS  frozen       2 of 2 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  parasitics   3 of 3 items passed, 1045 s
    PASS  electrical   13 of 13 items passed, 1046 s
    PASS  slack        36 of 36 items passed, 1054 s
    PASS  corners      11 of 11 items passed, 1059 s
    PASS  macros       11 of 11 items passed, 1172 s
    PASS  rtl          7 of 7 items passed, 1244 s
    PASS  bench        16 of 16 items passed, 1490 s
    PASS  power        4 of 4 items passed, 1519 s
    PASS  coverage     3 of 3 items passed, 1833 s
    PASS  ir           2 of 2 items passed, 1894 s
    PASS  routing      5 of 5 items passed, 1991 s
    PASS  gatesim      24 of 24 items passed, 2877 s
    PASS  constrained  19 of 19 items passed, 3310 s
    PASS  exceptions   3 of 3 items passed, 3311 s
    PASS  clocks       10 of 10 items passed, 3311 s
    PASS  sdc          21 of 21 items passed, 3312 s
    PASS  drc          3 of 3 items passed, 3377 s
    PASS  mutants      2 of 2 items passed, 3564 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS dtlb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    == dtlb_final: check-scan
    SCAN PASS
    == dtlb_final: check-four-state
    FOUR STATE PASS
    == dtlb_final: check-vt
    SLVT share 0.0% against at most 35%: pass
    == dtlb_final: report-clocks
    clock report: 0 missed
    == dtlb_final: check-floorplan
    floorplan check: 0 missed
    floorplan check: 0 missed
    make signoff: every check passed

Figures
-------

================================================= ========================= =========================
figure                                            ``dtlb``                  ``dtlb_final``
================================================= ========================= =========================
setup, func, SS                                   +38.9 ps                  +24.5 ps
hold, worst corner (FF)                           +12.0 ps                  +12.3 ps
clock latency, skew, port skew at SS              320, 41.0, 13.5 ps        344, 46.6, 15.5 ps
static IR drop                                    1.40%                     1.41%
power: all, macros, clock, logic, leakage         114.9, 79.2, 8.2, 26.0,   117.1, 79.1, 9.0, 27.4,
                                                  1.6 mW                    1.6 mW
cells, synthesised                                91,291                    97,316
cell area, placed and routed                      15,055 um2                16,328 um2
ordered writes a cycle (goal 0.95 to 1.0)         1.000                     1.000
prefetch gain (goal 24 to 31 cycles)              --                        28.0
coverage, lines and branches                      99.5%, 98.4%              99.6%, 98.5%
mutants caught, all and control                   93%, 100%                 93%, 100%
DRC, router violations                            0, 0                      0, 0
================================================= ========================= =========================

``[frozen]`` passed in both, on pins and outline against release 1.1's base floorplan (``make release-start``). The
rtl check proves 55,748 of 55,749 compare points in the base and 61,001 of 61,002 in the final; in both the one left,
``u_miss_file.active_grant_parity[1]``, rests on 20,000 random cycles (a note, not a failure). The mutants that
survive are the same two in both revisions: bit 23 of ``FAULTS`` and the main-ready reset register. The final's
power is the workload's window alone (``to_ns = "workload_end_ns"``), since its workload run goes on with the prefetch
phases.
