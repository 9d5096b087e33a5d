Sign-off 14: release 1.3
========================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit c3bdefb, placed beside the locked limits so that
the lock check compared them, with an empty home folder: release 1.1 rebuilt from commit 330f59a for the frozen start,
both revisions' synthesis and layout with the Makefile's eight threads, then for each revision its hand-off views and
view check, ``signoff run signoff/NAME.toml -j 4 --release``, and the project's own checks on its routed layout. The
target ran from 13:57 to 16:10 (7,692 s). Every figure that the flow printed, from placement through the hold trim and
the repair round, equals layout run 33's, and the record check held each run to the figures that sign-off 13
recorded. Layout run 33's files were not kept, so the layouts were not compared byte for byte; their sha256 are given
below for the next release. The commits after c3bdefb change documents only.

Report lines
------------

::

    == dtlb: hand-off views
    view check: every item passed
    == dtlb: signoff run signoff/dtlb.toml
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  structure    6 of 6 items passed, 86 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  frozen       2 of 2 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  crossings    7 of 7 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 454 s
    PASS  rtl          7 of 7 items passed, 687 s
    PASS  electrical   13 of 13 items passed, 739 s
    PASS  parasitics   3 of 3 items passed, 742 s
    PASS  slack        36 of 36 items passed, 745 s
    PASS  corners      11 of 11 items passed, 745 s
    PASS  power        4 of 4 items passed, 936 s
    PASS  bench        16 of 16 items passed, 1130 s
    PASS  coverage     3 of 3 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  macros       11 of 11 items passed, 1644 s
    PASS  routing      5 of 5 items passed, 1860 s
    PASS  gatesim      24 of 24 items passed, 2553 s
    PASS  drc          3 of 3 items passed, 2959 s
    PASS  constrained  19 of 19 items passed, 3134 s
    PASS  clocks       10 of 10 items passed, 3134 s
    PASS  exceptions   3 of 3 items passed, 3134 s
    PASS  sdc          21 of 21 items passed, 3134 s
    PASS  mutants      2 of 2 items passed, 3177 s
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
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  structure    6 of 6 items passed, 102 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 206 s
    PASS  frozen       2 of 2 items passed, 251 s
    PASS  crossings    7 of 7 items passed, 271 s
    PASS  lvs          7 of 7 items passed, 727 s
    PASS  rtl          7 of 7 items passed, 743 s
    PASS  equiv        6 of 6 items passed, 822 s
    PASS  electrical   13 of 13 items passed, 1309 s
    PASS  parasitics   3 of 3 items passed, 1313 s
    PASS  slack        36 of 36 items passed, 1323 s
    PASS  corners      11 of 11 items passed, 1323 s
    PASS  bench        16 of 16 items passed, 1360 s
    PASS  coverage     3 of 3 items passed, 1412 s
    PASS  power        4 of 4 items passed, 2343 s
    PASS  macros       11 of 11 items passed, 2472 s
    PASS  ir           2 of 2 items passed, 2665 s
    PASS  routing      5 of 5 items passed, 2818 s
    PASS  gatesim      24 of 24 items passed, 3197 s
    PASS  clocks       10 of 10 items passed, 3621 s
    PASS  constrained  19 of 19 items passed, 3621 s
    PASS  exceptions   3 of 3 items passed, 3621 s
    PASS  sdc          21 of 21 items passed, 3622 s
    PASS  drc          3 of 3 items passed, 3727 s
    PASS  mutants      2 of 2 items passed, 3901 s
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

Figures
-------

The figures equal sign-off 13's in both revisions: setup +22.2 and +30.2 ps at SS, hold +9.5 and +6.7 ps at FF,
power 114.55 and 116.11 mW (macros 79.26 and 79.14, clock 8.61 and 9.01, leakage 1.60 in both), cell area 14,921
and 16,010 um2. The items below were read from this run, and complete what sign-off 13's record lost:

================================================= ============================== ==============================
item                                              ``dtlb``                       ``dtlb_final``
================================================= ============================== ==============================
hold buffers (clock report): all, macro inputs,   1,531, 8, 17                   1,732, 1, 15
scan inputs
registers' insertion at SS: range, mean           351.7 to 390.3, 370.3 ps       353.1 to 383.6, 368.4 ps
port registers off the mean, SS and FF            17.8, 11.8 ps                  13.9, 10.9 ps
static IR drop, VDD and VSS                       1.50%, 1.34%                   1.41%, 1.31%
spare cells: power at the workload, leakage       44.0 uW, 39.7 nW               44.1 uW, 39.7 nW
``HB`` cells outside the spare clusters: count,   1,505, 0.249 mW                1,721, 0.254 mW
power at the workload
rtl check: compare points proved                  55,748 of 55,749               61,001 of 61,002
point resting on 20,000 random cycles             ``u_miss_file.``               ``u_miss_file.``
                                                  ``active_grant_parity[0]``     ``active_grant_parity[1]``
================================================= ============================== ==============================

The project's own equivalence proof (``make equivalence`` with ``EQUIVALENCE_NETLIST`` and ``EQUIVALENCE_SYNTHESIS``
on each revision's routed netlist and synthesis of this run) ended ``Verdict: EQUIVALENT`` on both, in 13 s and 23
s: 18,585 stores of the base's netlist against the RTL's 18,549, and 20,354 against 20,318 in the final, the 36 more
being the spare flip-flops. Its registers are left free, not paired, so it does not prove the rtl check's one point
on its own (layout run 33, Review findings).

Layouts
-------

::

    36ecae2562d5a2b47093a38ef31395b63269d1be6126ec3474ce15eedbc85d20  dtlb/final/dtlb.def
    10154a606d73705cd40bab6a9fb7ef9374579f3f3d80a8dd818d3d491d1bc1a3  dtlb/final/dtlb.v
    2454d9bd331bb9f27af44e9e645f953e638822bb26d66cb40d147491cded0bcf  dtlb/final/dtlb.gds
    0fe9dff2ee80b31bfeae4c7109f5dcb04d498cbd677d454a258d68dceab6ebd3  dtlb_final/build/dtlb/final/dtlb.def
    3f5d4f895e1c7c2afb5af2eacda973870601c54b58a2831d54ed5ba9a84e611f  dtlb_final/build/dtlb/final/dtlb.v
    963a2f6d5883dab14334540b2847866b3e376a08a1da2c8810b5e2c93e2239ba  dtlb_final/build/dtlb/final/dtlb.gds
