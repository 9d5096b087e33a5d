Sign-off 07: the base revision's release run
============================================

``signoff run signoff/dtlb.toml -j 4 --release`` in the clone of sign-off 03, checked out at commit f1ad736, on the
same layout: the later flow changes rebuilt its clock tree and routed files byte for byte, so the stages were not run
again. The release bars hold every check with nothing open, and compare the run's figures with ``runs/signoff.csv``.

Report lines
------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 76 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  grid         7 of 7 items passed, 211 s
    PASS  crossings    7 of 7 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 536 s
    PASS  equiv        6 of 6 items passed, 577 s
    PASS  bench        16 of 16 items passed, 1133 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  macros       11 of 11 items passed, 1176 s
    PASS  parasitics   3 of 3 items passed, 1254 s
    PASS  electrical   13 of 13 items passed, 1254 s
    PASS  slack        36 of 36 items passed, 1258 s
    PASS  corners      11 of 11 items passed, 1258 s
    PASS  coverage     3 of 3 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1738 s
    PASS  rtl          7 of 7 items passed, 2031 s
    PASS  routing      5 of 5 items passed, 2837 s
    PASS  gatesim      24 of 24 items passed, 3800 s
    PASS  drc          3 of 3 items passed, 4130 s
    PASS  clocks       10 of 10 items passed, 4269 s
    PASS  constrained  19 of 19 items passed, 4269 s
    PASS  exceptions   3 of 3 items passed, 4269 s
    PASS  sdc          21 of 21 items passed, 4270 s
    PASS  mutants      2 of 2 items passed, 4357 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dtlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures
-------

The record check compared 18 figures with sign-off 03's in ``runs/signoff.csv`` and found each within 2%.

Failed or unchecked
-------------------

Nothing failed. The lock was not compared (no locked limits beside the clone). This run is sign-off's alone: the
project's own checks did not run again, and the hand-off view check still misses on ``ats_cpl_valid`` (an open item).
The final revision's release run was not made.
