Sign-off 10: release 1.1
========================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 330f59a, placed beside the locked limits so that
the lock check compared them: both revisions' synthesis and layout with the Makefile's eight threads, then for each
revision its hand-off views and view check, ``signoff run signoff/NAME.toml -j 4 --release``, and the project's own
checks on its routed layout. The target ran from 19:47 to 21:49. The routed DEF and netlist of both revisions came out
byte for byte as layout run 31 built them in the repository, and the record check held each run to the figures that
sign-off 09 recorded. CI passed 6 of 6 on the same commit in a clean clone with an empty HOME, beside this run.

Report lines
------------

::

    == dtlb: hand-off views
    view check: every item passed
    == dtlb: signoff run signoff/dtlb.toml
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  crossings    7 of 7 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  equiv        6 of 6 items passed, 616 s
    PASS  grid         7 of 7 items passed, 702 s
    PASS  electrical   13 of 13 items passed, 860 s
    PASS  parasitics   3 of 3 items passed, 862 s
    PASS  slack        36 of 36 items passed, 864 s
    PASS  corners      11 of 11 items passed, 864 s
    PASS  power        4 of 4 items passed, 1465 s
    PASS  coverage     3 of 3 items passed, 1482 s
    PASS  rtl          6 of 6 items passed, 1502 s
    PASS  bench        16 of 16 items passed, 1504 s
    PASS  macros       11 of 11 items passed, 1869 s
    PASS  ir           2 of 2 items passed, 1946 s
    PASS  routing      5 of 5 items passed, 2418 s
    PASS  gatesim      24 of 24 items passed, 2953 s
    PASS  constrained  19 of 19 items passed, 3076 s
    PASS  clocks       10 of 10 items passed, 3077 s
    PASS  exceptions   3 of 3 items passed, 3077 s
    PASS  sdc          21 of 21 items passed, 3077 s
    PASS  drc          3 of 3 items passed, 3178 s
    PASS  mutants      2 of 2 items passed, 3310 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN PASS
    FOUR STATE PASS
    SLVT share 0.0% against at most 35%: pass
    clock report: 0 missed
    floorplan check: 0 missed                                             (floorplan and placed halves)

    == dtlb_final: hand-off views
    view check: every item passed
    == dtlb_final: signoff run signoff/dtlb_final.toml
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  crossings    7 of 7 items passed, 147 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  frozen       2 of 2 items passed, 265 s
    PASS  rtl          6 of 6 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 481 s
    PASS  parasitics   3 of 3 items passed, 626 s
    PASS  electrical   13 of 13 items passed, 626 s
    PASS  slack        36 of 36 items passed, 628 s
    PASS  corners      11 of 11 items passed, 628 s
    PASS  macros       11 of 11 items passed, 682 s
    PASS  bench        16 of 16 items passed, 1167 s
    PASS  coverage     3 of 3 items passed, 1195 s
    PASS  power        4 of 4 items passed, 1798 s
    PASS  routing      5 of 5 items passed, 1998 s
    PASS  ir           2 of 2 items passed, 2273 s
    PASS  constrained  19 of 19 items passed, 2482 s
    PASS  clocks       10 of 10 items passed, 2482 s
    PASS  exceptions   3 of 3 items passed, 2482 s
    PASS  sdc          21 of 21 items passed, 2483 s
    PASS  gatesim      24 of 24 items passed, 2553 s
    PASS  drc          3 of 3 items passed, 2787 s
    PASS  mutants      2 of 2 items passed, 2986 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dtlb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN PASS
    FOUR STATE PASS
    SLVT share 0.0% against at most 35%: pass
    clock report: 0 missed
    floorplan check: 0 missed                                             (floorplan and placed halves)
    make signoff: every check passed

Figures
-------

Every figure equals sign-off 09's, whose record gives them with release 1.0's beside them; the README's targets table
gives them too.

Failed or unchecked
-------------------

Nothing failed. Both configurations pass the release bars, with the lock compared and every figure within 2% of its
record, and every own check passes, the floorplan check with its bars unchanged (52% at the floorplan, 65% a region,
90% of a unit inside). The final revision's sign-off counts its mutants with the prefetch runs; by its own bench, which
binds at a release, it catches 90% and 95% in control logic. Hold buffers were not cut (layout run 31).
