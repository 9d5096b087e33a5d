Sign-off 06: the final revision passes
======================================

``make signoff SIGNOFF_REVISIONS=dtlb_final SIGNOFF_FLAGS=--record`` in a clean clone of commit b92a4cd, on layout run
27, which the clone had built with the Makefile's eight threads: the base's synthesis and floorplan for the frozen
check, the final revision's hand-off views and their check, ``signoff run signoff/dtlb_final.toml -j 4 --record``,
then the project's own checks on the final revision's routed layout. CI ran beside it for 12 minutes of its 80.

Report lines
------------

::

    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 226 s
    PASS  frozen       2 of 2 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 527 s
    PASS  crossings    7 of 7 items passed, 734 s
    PASS  rtl          6 of 6 items passed, 1466 s
    PASS  equiv        6 of 6 items passed, 1667 s
    PASS  electrical   13 of 13 items passed, 1809 s
    PASS  parasitics   3 of 3 items passed, 1809 s
    PASS  slack        36 of 36 items passed, 1814 s
    PASS  corners      11 of 11 items passed, 1814 s
    PASS  macros       11 of 11 items passed, 1816 s
    PASS  power        4 of 4 items passed, 1845 s
    PASS  bench        16 of 16 items passed, 1859 s
    PASS  ir           2 of 2 items passed, 2431 s
    PASS  coverage     3 of 3 items passed, 2503 s
    PASS  routing      5 of 5 items passed, 3011 s
    PASS  gatesim      24 of 24 items passed, 3679 s
    PASS  drc          3 of 3 items passed, 4351 s
    PASS  exceptions   3 of 3 items passed, 4643 s
    PASS  constrained  19 of 19 items passed, 4643 s
    PASS  clocks       10 of 10 items passed, 4644 s
    PASS  sdc          21 of 21 items passed, 4644 s
    PASS  mutants      2 of 2 items passed, 4722 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtlb_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

    input ats_cpl_valid    setup budget: model 629.6, block 616.0 ps    MISS        (view check)
    SCAN PASS
    FOUR STATE PASS
    SLVT share 0.0% against at most 35%: pass
    clock report: 0 missed
    utilisation                                          53.2 %        <= 52 % MISS   (floorplan check)
    make: *** [Makefile:213: signoff] Error 1

Figures
-------

============================================= ====================================================================
item                                          figure
============================================= ====================================================================
setup, func                                   +6.1 ps at SS, +160.4 ps at TT, +229.9 ps at FF
hold, func                                    +43.1 ps at SS, +26.0 ps at TT, +14.3 ps at FF
setup, shift                                  +8.94 ns at SS
clock                                         latency 342 ps at SS, skew 32.8 ps, port skew 14.2 ps, slew 21.8 ps
router violations, DRC, LVS                   0, 0 (3 of 3 items), 7 of 7 items
frozen pins and outline                       2 of 2 items, against the base's floorplan
static IR drop                                1.43% (10.0 mV), at most 2% a rail
power at the workload                         116.3 mW (macros 79.3 mW, clock 8.5 mW, leakage 1.6 mW)
cells                                         89,993 synthesised, 110,844 placed, 19,239 registers
area                                          die 41,822 um2, cells 16,622 um2, macros 12,359 um2
bench goals                                   2.0 lookups a cycle, hit latency 6 cycles, bus 2 cycles, prefetch gain
                                              28 cycles (goal 24 to 31)
coverage, mutants                             lines 99.6%, branches 98.5%; mutants 87%, control mutants 100%
timing audit                                  82,579 timed ends, 26 exceptions on 1,958 ends, 11 max delays; 42
                                              minutes at func/SS and 47 at shift/SS, under patience 3
scan shift, own check                         8 chains, 19,229 flip-flops, 0 misses
four-state reset, own check                   every output known from the second cycle of the reset
Vt share, own check                           SLVT 0% of 110,844 cells
clock report, own check                       insertion 341.0 to 368.8 ps at SS, skew 27.8 ps, port registers
                                              10.5 ps off the mean; 4,837 hold buffers, 84 on scan inputs
floorplan check, own check                    utilisation 53.2% at the floorplan, over its 52%: MISS
view check, own check                         every pin item passes; ``ats_cpl_valid``'s SS model 13.6 ps above the
                                              block's own setup budget: MISS
============================================= ====================================================================

Failed or unchecked
-------------------

Sign-off passed; ``make signoff`` failed on two own checks, the floorplan check's utilisation and the view check's
``ats_cpl_valid``, both listed as open items. The floorplan check's second half, on the placed design, did not run,
since the recipe stops at its first failure. The lock was not compared (no locked limits beside the clone). The
``--release`` run of either revision was not made. The base was not part of this run; sign-off 03 judged it.
