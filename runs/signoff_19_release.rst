Sign-off 19: release 1.4
========================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 2cb6083, placed beside the locked limits so that
the lock check compared them, with an empty home folder, from 23:21, alone on the machine: release 1.1 rebuilt for the
frozen start, both revisions' synthesis and layout side by side at eight threads (done at 23:37), then both
revisions' views, view checks, sign-off runs (``-j 4 --release``) and own checks side by side. The commit adds the
unbuffered-port check to every layout stage from global routing on, and the interface specification's prefetch
sentences, to sign-off 17's commit. Both revisions' routed DEF files and netlists equal, byte for byte, those of
sign-off 18 at commit a641e3c, which equal layout run 35's as sign-off 17 built them; the GDS files differ by hash
from one build to the next. The record check held every figure to sign-off 17's record.

Report lines, base
------------------

::

    == dtlb: hand-off views
    view check: every item passed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 670 s
    PASS  rtl          7 of 7 items passed, 2400 s
            note: not a full proof: 1 of 55380 compare points rest on 20000 random cycles (u_miss_file.active_grant_parity[0])
    PASS  bench        16 of 16 items passed, 2978 s
            note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
    PASS  electrical   13 of 13 items passed, 3135 s
    PASS  slack        36 of 36 items passed, 3148 s
    PASS  routing      5 of 5 items passed, 4954 s
    PASS  drc          3 of 3 items passed, 6721 s
    PASS  mutants      2 of 2 items passed, 7137 s
            note: survivor 11 (all): rtl/dtlb_counters.sv:57: u_counters.g_counter[5].count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)
            note: survivor 13 (all): rtl/dtlb.sv:239: main_ready_reset_n stuck at 1
    PASS  sdc          21 of 21 items passed, 7457 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dtlb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan chains: 2507, 2507, 2507, 2508, 2507, 2507, 2508, 64 flip-flops, 17615 in all; 17657 scan flip-flops in the netlist, 6 synchronizer first stages and 36 spare flip-flops left out
    SCAN PASS
    FOUR STATE PASS
    vt check: passed
    clock report: 0 missed
    floorplan check: 0 missed
    signoff level dtlb: every check passed

Report lines, final
-------------------

::

    == dtlb_final: hand-off views
    view check: every item passed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 714 s
    PASS  rtl          7 of 7 items passed, 2998 s
            note: not a full proof: 10 of 60633 compare points rest on 20000 random cycles (u_lane1.l2_pa[27], u_lane1.l2_pa[28], u_lane1.l2_pa[29] and 7 more)
    PASS  electrical   13 of 13 items passed, 3567 s
    PASS  slack        36 of 36 items passed, 3587 s
    PASS  bench        16 of 16 items passed, 4176 s
            note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
    PASS  routing      5 of 5 items passed, 6326 s
    PASS  drc          3 of 3 items passed, 8240 s
    PASS  mutants      2 of 2 items passed, 8859 s
            note: survivor 12 (all): build/dtlb_final/tree/rtl/dtlb_counters.sv:61: u_counters.g_counter[5].count[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 32)
            note: survivor 14 (all): build/dtlb_final/tree/rtl/dtlb.sv:259: main_ready_reset_n stuck at 1
    PASS  clocks       10 of 10 items passed, 9558 s
    PASS  sdc          21 of 21 items passed, 9560 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dtlb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan chains: 2752, 2753, 2753, 2752, 2753, 2753, 2753, 97 flip-flops, 19366 in all; 19408 scan flip-flops in the netlist, 6 synchronizer first stages and 36 spare flip-flops left out
    SCAN PASS
    FOUR STATE PASS
    vt check: passed
    clock report: 0 missed
    floorplan check: 0 missed
    signoff level dtlb_final: every check passed
    make signoff: every check passed

The target ended at 02:15, after about 10,450 s, with its exit status 0; the final revision's clock and constraint
checks ended 9,560 s into its sign-off run.

Figures
-------

The record check held every figure to sign-off 17's, and those printed equal them: setup +44.4 and +38.3 ps at SS,
hold +5.9 and +2.1 ps at FF, power 113.68 and 114.95 mW, in the base and the final revision. The bench list took 64 s
and 70 s, against 48 s and 56 s in sign-off 17, with the two sign-off runs side by side.

Layouts
-------

::

    fefaf83814562bd018633af578d0bd8f484881e14dd473345eaafe7e45a49ab8  dtlb/final/dtlb.def
    0bed1085d6a9504f86fc9413fd1463dd257bd1b445da53cac5b9a29df4c3d13a  dtlb/final/dtlb.v
    b22e4fabcb845e8d44aaf6b5df62a1bc471dfbd69d1693fbf2bfe86b6e56d087  dtlb_final/build/dtlb/final/dtlb.def
    888f1350037bfa07286fd411d11e917649b019b07398ac1d722a4578e2665e19  dtlb_final/build/dtlb/final/dtlb.v

Final revision's hold
---------------------

The final revision's hold at FF is +2.1 ps in sign-off, where the flow's own timing of the same routed layout, after
its hold trim, gives +8.6 ps. Of the final revision's ends, 17 hold under 5 ps in sign-off and 26 under 8 ps, every
one from an input port:

=================== ================ ================
port                ends under 5 ps  ends under 8 ps
=================== ================ ================
``bus_in_data``     11               14
``ats_cpl_pa``      3                3
``bus_in_ctrl``     2                2
``rsp0_ready``      1                1
``inv_req_pasid``   0                3
``req1_va``         0                2
``ats_cpl_tag``     0                1
=================== ================ ================

The base has none under 5 ps and 13 under 8 ps, also all from input ports (7 ``bus_in_data``, 3 ``inv_req_va``, 2
``ats_cpl_status``, 1 ``ats_cpl_privileged``); its worst is +5.9 ps, ``inv_req_va[35]``.

The worst path, ``ats_cpl_pa[20]`` through the hold cell ``hold25484`` (``HB3xp67``), an inverter and an ``OAI22xp5``
to ``u_miss_file.skid_pa[8]``, in the flow's timing and in sign-off's (FF, ps):

================================================== ============ ============
item                                               flow         sign-off
================================================== ============ ============
reference register's clock (input delay 0)         207.1        203.6
data from the port to the D pin                    48.0         47.5
capture clock                                      234.2        236.8
hold time                                          4.4          4.2
slack                                              +8.6         +2.1
================================================== ============ ============

Input delays count from the register at the mean clock arrival, which each timing run finds on its own extraction:
the flow takes ``u_release.g_bank[1].g_position[42].tag_q[1]``, sign-off ``g_position[124].tag_q[8]``. The
reference comes 3.5 ps earlier in sign-off and the capture clock 2.7 ps later, which takes 6.5 ps from a port's
hold, against the 1.4 ps that the trim's 8 ps margin counts for the difference from sign-off. A margin of its own for
port ends was not tried; it would cost hold cells on these ports and a new layout run.

The flow's figures were read with its own session on the final revision's routed database and extraction in the
working checkout (rebuilt byte for byte from the clock tree stage), sign-off's from this run's FF report and its
table of end slacks. Sign-off 18's reports, on the same layout, gave the same figures.

Not done or unchecked
---------------------

- The bench list takes over the 40 s that the bench check notes, in both revisions.
- The final revision's ``rtl`` check rests 10 compare points on random cycles, the base's one.
- The final revision's port ends keep 2.1 ps of hold; a margin for them was not tried (above).
