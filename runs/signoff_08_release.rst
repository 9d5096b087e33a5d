Sign-off 08: release 1.0
========================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit ba11613, placed beside the locked limits so that
the lock check compared them: both revisions' synthesis and layout with the Makefile's eight threads, then for each
revision its hand-off views and view check, ``signoff run signoff/NAME.toml -j 4 --release``, and the project's own
checks on its routed layout. The target ran from 08:27 to 11:08. The layouts came out byte for byte as layout runs 22
(base) and 27 (final), whose routed DEF and netlist commit b404187 had rebuilt unchanged, and the record check held
each run to the figures that sign-offs 03 and 06 recorded.

Report lines
------------

::

    == dtlb: hand-off views
    view check: every item passed
    == dtlb: signoff run signoff/dtlb.toml
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  placement    4 of 4 items passed, 188 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  crossings    7 of 7 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 525 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  macros       11 of 11 items passed, 1017 s
    PASS  electrical   13 of 13 items passed, 1231 s
    PASS  parasitics   3 of 3 items passed, 1233 s
    PASS  slack        36 of 36 items passed, 1235 s
    PASS  corners      11 of 11 items passed, 1235 s
    PASS  power        4 of 4 items passed, 1293 s
    PASS  bench        16 of 16 items passed, 1298 s
    PASS  rtl          7 of 7 items passed, 1353 s
    PASS  coverage     3 of 3 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 1732 s
    PASS  routing      5 of 5 items passed, 2204 s
    PASS  gatesim      24 of 24 items passed, 3085 s
    PASS  drc          3 of 3 items passed, 4063 s
    PASS  clocks       10 of 10 items passed, 4242 s
    PASS  exceptions   3 of 3 items passed, 4242 s
    PASS  constrained  19 of 19 items passed, 4242 s
    PASS  sdc          21 of 21 items passed, 4244 s
    PASS  mutants      2 of 2 items passed, 4330 s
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
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  structure    6 of 6 items passed, 123 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  design       14 of 14 items passed, 217 s
    PASS  crossings    7 of 7 items passed, 345 s
    PASS  frozen       2 of 2 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 1242 s
    PASS  macros       11 of 11 items passed, 1462 s
    PASS  rtl          6 of 6 items passed, 1604 s
    PASS  bench        16 of 16 items passed, 1699 s
    PASS  coverage     3 of 3 items passed, 1786 s
    PASS  electrical   13 of 13 items passed, 2041 s
    PASS  parasitics   3 of 3 items passed, 2044 s
    PASS  slack        36 of 36 items passed, 2049 s
    PASS  corners      11 of 11 items passed, 2049 s
    PASS  routing      5 of 5 items passed, 2234 s
    PASS  power        4 of 4 items passed, 2337 s
    PASS  ir           2 of 2 items passed, 2541 s
    PASS  gatesim      24 of 24 items passed, 3596 s
    PASS  drc          3 of 3 items passed, 3983 s
    PASS  constrained  19 of 19 items passed, 4360 s
    PASS  clocks       10 of 10 items passed, 4361 s
    PASS  exceptions   3 of 3 items passed, 4361 s
    PASS  sdc          21 of 21 items passed, 4361 s
    PASS  mutants      2 of 2 items passed, 4449 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dtlb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN PASS
    FOUR STATE PASS
    SLVT share 0.0% against at most 35%: pass
    clock report: 0 missed
    utilisation                                          53.2 %        <= 52 % MISS
    make signoff: FAILED

Figures
-------

============================================= ===================================== =====================================
item                                          ``dtlb``                              ``dtlb_final``
============================================= ===================================== =====================================
setup, func, at SS, TT, FF                    +27.6, +187.1, +248.9 ps              +6.1, +160.4, +229.9 ps
hold, func, at SS, TT, FF                     +39.4, +24.4, +13.9 ps                +43.1, +26.0, +14.3 ps
setup, shift, at SS                           +9.04 ns                              +8.94 ns
clock at SS: latency, skew, port skew         347, 42.7, 22.3 ps                    342, 32.8, 14.2 ps
router violations, DRC                        0, 0                                  0, 0
static IR drop                                1.41% (9.9 mV)                        1.43% (10.0 mV)
power at the workload                         112.9 mW (macros 79.2, clock 7.3,     116.3 mW (macros 79.3, clock 8.5,
                                              leakage 1.6)                          leakage 1.6)
cells                                         82,377 synthesised, 100,561 placed,   89,993 synthesised, 110,844 placed,
                                              17,488 registers                      19,239 registers
cell area                                     15,318 um2                            16,622 um2
coverage, lines and branches                  99.5%, 98.4%                          99.6%, 98.5%
mutants, all and control                      90% (27 of 30), 100%                  87% (26 of 30), 95% (19 of 20)
timing audit                                  75,541 timed ends, 26 exceptions      82,579 timed ends, 26 exceptions
                                              on 1,892 ends                         on 1,958 ends
prefetch gain                                 --                                    28 cycles (goal 24 to 31)
scan shift, own check                         8 chains, 0 misses                    8 chains, 0 misses
clock report, own check                       port registers 14.7 ps off the mean   port registers 10.5 ps off the mean
floorplan check, own check                    48.8%; east region 63.7%              53.2%: MISS; east region 72.5%:
                                                                                    MISS (1)
view check, own check                         every item at SS, TT and FF           every item at SS, TT and FF
============================================= ===================================== =====================================

(1) The release commit's recipe stopped at the floorplan half's miss, so the placed half was run by hand on the same
database after the target ended: ``east density (11250 of 15508 um2) 72.5 % <= 65.0 % MISS``. Commit 213c0a2 made
the recipe run both halves.

Failed or unchecked
-------------------

Both configurations pass the release bars, with the lock compared and every figure within 2% of its record. The
base's ``rtl`` check passed with a note that this record left out when it was written: 2 of its 54,969 compare points
(``u_release.u_payload_b0_h1.u_macro/wdata_in[62]`` and ``u_miss_file.active_grant_parity[0]``) rested on 20,000
random cycles, not a proof. Sign-off 01 had noted one such point; the records between said nothing of it. ``make
signoff`` failed on the final revision's floorplan check, on utilisation and east region density, both listed as open
items. The final revision's sign-off counted one control mutant that its bench does not catch (``u_prefetch.load[0]``
stuck at 0 as the condition that loads ``probe_pasid``), which sign-off 06 also reported as missed by the design's
own bench; the base's round-robin survivor and the final's stream-7 survivor are answered by bench phases added after
this commit, which this run did not include.
