Sign-off 17: the repaired RTL signed off
========================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7fc485b, placed beside the locked limits so that
the lock check compared them, with an empty home folder, from 16:07: release 1.1 rebuilt for the frozen start, both
revisions' synthesis and layout side by side at eight threads (layout run 35, done at 16:19), then both revisions'
views, view checks, sign-off runs (``-j 4``) and own checks side by side. The commit carries the hold trim that keeps
a port's buffer (layout run 35's record) and the bench's release valve phase. Both revisions' routed DEF files equal,
byte for byte, those of layout run 35 as first built from run 34's global-route database in the working checkout; the
GDS files were compared only by their hashes, which differ.

Report lines, base
------------------

::

    == dtlb: hand-off views
    view check: every item passed
    PASS  bench        16 of 16 items passed, 1868 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 2257 s
            note: not a full proof: 1 of 55380 compare points rest on 20000 random cycles (u_miss_file.active_grant_parity[0])
    PASS  electrical   13 of 13 items passed, 1302 s
    PASS  slack        36 of 36 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 6646 s
    PASS  mutants      2 of 2 items passed, 7029 s
            note: survivor 11 (all): rtl/dtlb_counters.sv:57: u_counters.g_counter[5].count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)
            note: survivor 13 (all): rtl/dtlb.sv:239: main_ready_reset_n stuck at 1
    SIGNOFF PASS dtlb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan chains: 2507, 2507, 2507, 2508, 2507, 2507, 2508, 64 flip-flops, 17615 in all; 17657 scan flip-flops in the netlist, 6 synchronizer first stages and 36 spare flip-flops left out
    vt check: passed
    clock report: 0 missed
    floorplan check: 0 missed
    signoff level dtlb: every check passed

Mutant 20 of the draw, bank 0's release valve compare at 27 instead of 31, which survived sign-off 16, is caught by
the latency run.

Report lines, final
-------------------

::

    == dtlb_final: hand-off views
    view check: every item passed
    PASS  bench        16 of 16 items passed, 2929 s
            note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 3319 s
            note: not a full proof: 10 of 60633 compare points rest on 20000 random cycles (u_lane1.l2_pa[27], u_lane1.l2_pa[28], u_lane1.l2_pa[29] and 7 more)
    PASS  electrical   13 of 13 items passed, 2398 s
    PASS  slack        36 of 36 items passed, 2414 s
    PASS  drc          3 of 3 items passed, 7365 s
    PASS  mutants      2 of 2 items passed, 7970 s
            note: survivor 12 (all): build/dtlb_final/tree/rtl/dtlb_counters.sv:61: u_counters.g_counter[5].count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)
            note: survivor 14 (all): build/dtlb_final/tree/rtl/dtlb.sv:259: main_ready_reset_n stuck at 1
    SIGNOFF PASS dtlb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan chains: 2752, 2753, 2753, 2752, 2753, 2753, 2753, 97 flip-flops, 19366 in all; 19408 scan flip-flops in the netlist, 6 synchronizer first stages and 36 spare flip-flops left out
    vt check: passed
    clock report: 0 missed
    floorplan check: 0 missed
    signoff level dtlb_final: every check passed
    make signoff: every check passed

The target ended after 10,352 s with its exit status 0. The clock and constraint checks of the final revision took
9,488 s of it.

Figures
-------

======================================== ============ ============ ============ ============
figure                                   base, 16     base, 17     final, 16    final, 17
======================================== ============ ============ ============ ============
setup at SS (ps)                         +47.4        +44.4        +38.3        +38.3
hold at FF (ps)                          +3.9         +5.9         +2.5         +2.1
power at the workload (mW)               113.68       113.68       114.91       114.95
cell area (um2)                          14,727.9     14,735.0     15,905.0     15,927.8
wire length (m)                          1.207        1.207        1.269        1.269
IR drop, VDD and VSS (%)                 1.40, 1.29   1.40, 1.29   1.41, 1.36   1.41, 1.36
mutants caught, all and control (%)      90, 100      93, 100      90, 100      93, 100
bench list time (s)                      44           48           54           56
======================================== ============ ============ ============ ============

The hold cells that the trim now keeps moved setup by -3.0 ps in the base and by under 0.1 ps in the final, and hold
by +2.0 and -0.4 ps.

Not done or unchecked
---------------------

- No release run (``--release``) was made.
- The bench list takes 48 s (base) and 56 s (final), over the 40 s that the bench check notes.
- The final revision's ``rtl`` check rests 10 compare points on random cycles (above), the base's one.
