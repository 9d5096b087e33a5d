Sign-off 12: release 1.2
========================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 7afd444, placed beside the locked limits so that
the lock check compared them: release 1.1 rebuilt from commit 330f59a for the frozen start, both revisions' synthesis
and layout with the Makefile's eight threads, then for each revision its hand-off views and view check, ``signoff run
signoff/NAME.toml -j 4 --release``, and the project's own checks on its routed layout. The target ran from 02:38 to
04:46. The routed DEF and netlist of both revisions came out byte for byte as layout run 32 built them in the
repository (sha256 compared), and the record check held each run to the figures that sign-off 11 recorded. CI passed
6 of 6 at commit 1a44fe2 in a clean clone with an empty HOME, beside this run; the commits after 7afd444 change
documents only.

Report lines
------------

::

    == dtlb: hand-off views
    view check: every item passed
    == dtlb: signoff run signoff/dtlb.toml
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  crossings    7 of 7 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  frozen       2 of 2 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 451 s
    PASS  rtl          7 of 7 items passed, 583 s
    PASS  bench        16 of 16 items passed, 894 s
    PASS  parasitics   3 of 3 items passed, 918 s
    PASS  electrical   13 of 13 items passed, 919 s
    PASS  slack        36 of 36 items passed, 924 s
    PASS  corners      11 of 11 items passed, 925 s
    PASS  coverage     3 of 3 items passed, 979 s
    PASS  power        4 of 4 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1391 s
    PASS  macros       11 of 11 items passed, 1789 s
    PASS  routing      5 of 5 items passed, 2059 s
    PASS  gatesim      24 of 24 items passed, 2653 s
    PASS  constrained  19 of 19 items passed, 3016 s
    PASS  exceptions   3 of 3 items passed, 3016 s
    PASS  clocks       10 of 10 items passed, 3016 s
    PASS  sdc          21 of 21 items passed, 3017 s
    PASS  drc          3 of 3 items passed, 3140 s
    PASS  mutants      2 of 2 items passed, 3299 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dtlb: 30 passed; not applicable: antenna, rebuilt, levels, faults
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
    == dtlb_final: hand-off views
    view check: every item passed
    == dtlb_final: signoff run signoff/dtlb_final.toml
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 226 s
    PASS  frozen       2 of 2 items passed, 317 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  crossings    7 of 7 items passed, 815 s
    PASS  parasitics   3 of 3 items passed, 1334 s
    PASS  electrical   13 of 13 items passed, 1334 s
    PASS  slack        36 of 36 items passed, 1341 s
    PASS  corners      11 of 11 items passed, 1342 s
    PASS  rtl          7 of 7 items passed, 1362 s
    PASS  macros       11 of 11 items passed, 1656 s
    PASS  coverage     3 of 3 items passed, 1675 s
    PASS  routing      5 of 5 items passed, 1968 s
    PASS  bench        16 of 16 items passed, 2084 s
    PASS  power        4 of 4 items passed, 2253 s
    PASS  ir           2 of 2 items passed, 2427 s
    PASS  gatesim      24 of 24 items passed, 3198 s
    PASS  clocks       10 of 10 items passed, 3404 s
    PASS  exceptions   3 of 3 items passed, 3404 s
    PASS  constrained  19 of 19 items passed, 3405 s
    PASS  sdc          21 of 21 items passed, 3406 s
    PASS  drc          3 of 3 items passed, 3548 s
    PASS  mutants      2 of 2 items passed, 3748 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dtlb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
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
