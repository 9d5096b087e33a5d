Sign-off 18: release run stopped
================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit a641e3c, beside the locked limits, with an empty
home folder, from 21:46. Both revisions' routed DEF files and netlists came out byte for byte as sign-off 17's layout
run 35 (sha256 compared). The run was stopped at 23:00, after the final revision's ``routing`` check had failed.

Cause
-----

While both revisions' sign-off runs went on, layout run 35 was built again from its clock tree databases in the
working checkout, global routing through the repair round in both revisions, to test the unbuffered-port check (the
Fretsaw-DTLB project checks, section Unbuffered ports). Memory ran out, and the kernel killed the sign-off's router
process in the routing check's tile 17 (10.5 GB resident):

::

    ERROR routing      4 of 5 items passed, 3082 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 96 STEP 2428 ;; see build/signoff/dtlb_final/routing/tile17-1.log

    Out of memory: Killed process 14582 (openroad.bin) total-vm:11008352kB, anon-rss:10528940kB

The fault is the run beside it, not the design: each sign-off level peaks near 11 GB, so nothing else may run beside a
whole sign-off. Sign-off 19 repeats the release run at the next commit, alone.

Checks that had ended
---------------------

Every check that had ended passed, but for the final revision's ``routing``:

============== ================================================ ===================================================
revision       passed                                           not run
============== ================================================ ===================================================
``dtlb``       lock, size, design, structure, placement,        gatesim, drc, mutants, the timing audit (clocks,
               crossings, grid, equiv, frozen, lvs, macros,     constrained, exceptions, sdc), routing, goals,
               power, rtl, electrical, parasitics, slack,       record, and the project's own checks
               corners, bench, coverage, ir
``dtlb_final`` lock, size, structure, design, grid, placement,  gatesim, drc, mutants, the timing audit, power,
               crossings, frozen, equiv, lvs, electrical,       bench, coverage, ir, goals, record, and the
               parasitics, slack, corners, rtl, macros          project's own checks
============== ================================================ ===================================================

The base's bench list took 62 s, against sign-off 17's 48 s, with the other jobs on the machine.
