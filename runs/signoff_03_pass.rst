Sign-off 03: the base revision passes
=====================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 281f3d7, on a machine with nothing else of the
project running: the layout stages with eight threads (the same layout as run 22, routed with 0 violations at
+18.2 ps setup and +13.9 ps hold by the flow's timer), then ``signoff run signoff/dtlb.toml -j 4 --record``, then the
project's own checks on the routed layout. The target ran before commit 9d6cf95 made it build both revisions, so it
judged the base alone. The clone had no locked limits beside it, so the lock check was not applicable there; CI's
function run compares the lock.

Cause
-----

The closure work after sign-off 01 (port and reset registers, output registers beside their pins, scan order along the
clock tree, the power grid at the payload column, patience 3 for the timing audit) had each been judged by partial
runs. This run judges them together, once, from a clean checkout.

Report lines
------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  crossings    7 of 7 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  equiv        6 of 6 items passed, 681 s
    PASS  macros       11 of 11 items passed, 682 s
    PASS  coverage     3 of 3 items passed, 770 s
    PASS  bench        16 of 16 items passed, 824 s
    PASS  electrical   13 of 13 items passed, 997 s
    PASS  parasitics   3 of 3 items passed, 1002 s
    PASS  corners      11 of 11 items passed, 1005 s
    PASS  slack        36 of 36 items passed, 1006 s
    PASS  rtl          7 of 7 items passed, 1047 s
    PASS  power        4 of 4 items passed, 1560 s
    PASS  routing      5 of 5 items passed, 2104 s
    PASS  ir           2 of 2 items passed, 2299 s
    PASS  gatesim      24 of 24 items passed, 3244 s
    PASS  drc          3 of 3 items passed, 3906 s
    PASS  clocks       10 of 10 items passed, 4091 s
    PASS  exceptions   3 of 3 items passed, 4091 s
    PASS  constrained  19 of 19 items passed, 4091 s
    PASS  sdc          21 of 21 items passed, 4092 s
    PASS  mutants      2 of 2 items passed, 4158 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    scan chains: 2487, 2488, 2488, 2487, 2488, 2488, 2488, 64 flip-flops, 17478 in all
    SCAN PASS
    FOUR STATE PASS
    SLVT share 0.0% against at most 35%: pass
    clk slow skew of the registers                            35.1 ps     <= 60 ps pass
    clk slow 2295 port registers off the mean                 14.7 ps     <= 30 ps pass
    utilisation                                          48.8 %        <= 52 % pass
    floorplan check: 0 missed
    make signoff: every check passed

Figures
-------

Sign-off's figures, from its report of this run; the last rows are the project's own checks.

============================================= ====================================================================
item                                          figure
============================================= ====================================================================
setup, func                                   +27.6 ps at SS, +187.1 ps at TT, +248.9 ps at FF
hold, func                                    +39.4 ps at SS, +24.4 ps at TT, +13.9 ps at FF
setup and hold, shift                         +9.04 ns at SS; hold as in func
clock                                         latency 347 ps at SS, skew 42.7 ps, port skew 22.3 ps, slew 20.5 ps
router violations, DRC, LVS                   0, 0 (3 of 3 items), 7 of 7 items
static IR drop                                1.41% (9.9 mV), at most 2% a rail
power at the workload                         112.9 mW (macros 79.2 mW, clock 7.3 mW, leakage 1.6 mW)
cells                                         82,377 synthesised, 100,561 placed, 17,488 registers
area                                          die 179.28 x 233.28 um (41,822 um2), cells 15,318 um2, macros 12,359 um2
wire                                          1,161,402 um, 1,170,147 vias, none on M1, M8 or M9
bench goals                                   2.0 lookups a cycle, hit latency 6 cycles, bus 2 cycles
coverage, mutants                             lines 99.5%, branches 98.4%; mutants 90%, control mutants 100%
timing audit                                  75,541 timed ends, 26 exceptions on 1,892 ends, 11 max delays
scan shift, own check                         8 chains, 17,478 flip-flops, 0 misses
four-state reset, own check                   every output known from the second cycle of the reset
Vt share, own check                           SLVT 0%, LVT 23.0%, RVT 77.0% of 100,561 cells
clock report, own check                       insertion 348.7 to 383.8 ps at SS, skew 35.1 ps, port registers
                                              14.7 ps off the mean; 4,601 hold buffers, 128 on scan inputs
floorplan check, own check                    utilisation 48.8% at the floorplan, 51.9% placed, 0 missed
============================================= ====================================================================

The timing audit, which ended in an error after its 60 minutes in sign-off 01, took 51.6 minutes at func/SS and 46.3
at shift/SS by its files' times, inside the 180 minutes that ``patience = 3`` gives it. The whole target took 74
minutes: 4 for the layout and 69 for sign-off.

Failed or unchecked
-------------------

Nothing failed. The lock was not compared in this run (no locked limits beside the clone). The levels, faults,
antenna and rebuilt checks had nothing to judge. The final revision was not part of this run.
