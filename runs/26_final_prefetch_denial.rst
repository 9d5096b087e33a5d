Run 26: the final revision with the prefetch denial left unstored
=================================================================

``make final-tree`` at commit 2d53a3f, then ``make synth floorplan place cts global-route route gds`` in
``build/dtlb_final/tree`` from an empty build folder, at eight threads.

Cause
-----

The bench's case P3 found that the first patch stored a prefetch's completion that grants no read. The patch of
commit 2d53a3f marks each miss-file entry that a probe allocates and fills the array from its completion only when it
grants read. This run measures the change in layout.

Report lines
------------

::

    cells 90005
    registers 19239
    worst slack max 20.20                                                                (placement)
    u_lane1.walking to u_miss_file.l1_pasid[28]                          70.5   slack (MET)      (placed loop)
    congestion: 222 of 2173 bins of 4.32 um ask for more than their free tracks on M2 to M7
    worst slack max -78.50                                                               (global route, repaired)
    route: 0 violations left
    u_release.g_bank[1].chosen_row[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1278.54 1298.05  -19.51 (VIOLATED)
    u_miss_file.match_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1256.35 1263.24   -6.89 (VIOLATED)
    worst slack min 15.01

Diagnosis
---------

The patch adds 26 registers and a bit to the entry read, yet synthesis counts 883 more cells, and placement lands
differently: the worst ends after routing are the base's release selection (``chosen_row`` from ``record_entry``) and
the miss file's CAM registers, not the prefetch unit, and the same paths had met by 20 ps or more in runs 22 and 25.
Global routing's repair left -78.5 ps, against -0.4 ps in run 25; detailed routing then gained 59 ps, as it usually
does here. The spread between runs 25 and 26 (30 ps after routing) is the placement's, not the change's.

Before and after
----------------

============================================ ============== ==============
figure                                       run 25         run 26
============================================ ============== ==============
cells, registers after synthesis             89,122, 19,213 90,005, 19,239
WNS at placement (ideal clocks)              +39.2          +20.2
placed slack of the loop, lanes to miss file +143.7         +70.5
bins over their free tracks                  235            222
WNS after global routing and repair          -0.4           -78.5
WNS, TNS after routing                       +10.7, 0       -19.5, -0.14
hold WNS after routing                       +12.1          +15.0
============================================ ============== ==============

Failed or unchecked
-------------------

Setup after routing missed by 19.5 ps at 51 ends; the route stage's repair round of run 27 took it up.
