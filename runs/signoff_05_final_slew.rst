Sign-off 05: the final revision misses slew on one scan-enable net
==================================================================

``make signoff SIGNOFF_REVISIONS=dtlb_final SIGNOFF_FLAGS=--record`` in a clean clone of commit 1d7513d, on layout
run 25. It was stopped after 50 minutes, once the patch had changed (the prefetch completion that grants no read, case
P3) and a new layout was routed, so gatesim, DRC, clocks, the timing audit and mutants did not run on this layout.

Report lines
------------

::

    PASS  size, placement, structure, grid, design, frozen, lvs, equiv, rtl, crossings, parasitics, slack,
          corners, macros, bench, coverage, power, ir, routing
    FAIL  electrical   11 of 13 items passed, 1617 s
            fail slew/func/SS: 19 pins over; worst u_invalidate.request_itag[0]$_DFF_P_/SE 0.321 ns (at most 0.32),
            u_invalidate.request_va[19]$_DFF_P_/SE 0.3209 ns (at most 0.32)
            fail slew/shift/SS: 19 pins over; the same pins

    view check: input ats_cpl_valid   setup budget: model 591.7, block 581.7 ps   MISS
    view check: input ats_req_ready   setup budget: model 564.6, block 569.7 ps   MISS

Diagnosis
---------

The 19 pins are the scan enables of the invalidation unit's port registers in the south-west corner, all on one net
that a ``BUFx2`` from repair drives over 20 um. Repair at global routing kept a fifth of the slew limit in hand, and
the routed wire took more. The route stage's own report on extracted wires showed the same 19 pins at 323.5 ps, so
the flow saw the miss and nothing acted on it. The equivalence that sign-off 04 failed now passes.

Fix
---

Commit b92a4cd adds a repair round to the route stage on the extracted wires, run only where a pin is over its slew
limit or an end misses setup (run 27).

Failed or unchecked
-------------------

Slew on 19 pins, and the two view-check misses above. Gatesim, DRC, clocks, sdc, exceptions, constrained and mutants
did not run.
