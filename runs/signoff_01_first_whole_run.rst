Sign-off 01: the first whole run
================================

``signoff run signoff/dtlb.toml -j 4`` in a clean checkout of commit 9733ccd, on the layout of run 12's first
detailed route (the frozen RTL of e81ca7c at miss-file depth 24, on the frozen outline), with the GDS streamed by
``flow/gds.py``. That route had ended on one short on M6, which run 12 closed later with a second router call, so the
run judged a layout with that short in it.

Cause
-----

The first full pass takes the design to GDS and runs every check, however dirty, so that every class of violation is
known before the closure work.

Report lines
------------

::

    PASS  size, design, structure, placement, grid, equiv, macros, parasitics, corners, power
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1 of 53199 compare points rest on 20000 random cycles (u_lane1.l2_way_free[2])
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: net15073 to net7221
    FAIL  crossings    6 of 7 items passed
            fail reset/rst_n: rst_n reaches u_counters.g_counter[0].u_clock_gate.u_cell.ENA, which is no flip-flop,
            ... and 3525 more
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 16 pins over; worst rebuffer4496/A 0.4173 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail output_setup/func/SS: -0.034352 ns, u_miss_file.ats_req_va[0]$_DFFE_PP_/QN to ats_req_va[12]
            fail setup/func/SS: -0.051444 ns, inv_req_valid to u_invalidate.range_page[12]$_DFFE_PP_/D;
            49 of 36104 endpoints miss, by 0.9347 ns in all
    FAIL  routing      3 of 5 items passed
            fail rules/Short/M6: 2 in build/signoff/dtlb/routing/violations.txt: net15073 and net7221 at 18.985 90.256 um
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.3249 % (at most 2), 16.3 mV at u_release.u_payload_b0_h1.u_macro (166.936, 161.664)
            fail drop/VSS: 2.6793 % (at most 2), 18.8 mV at u_release.u_payload_b1_h0.u_macro (166.936, 27.36)

Findings
--------

============================ ======================================================================================
check                        cause, as far as the reports show it
============================ ======================================================================================
lvs, routing                 the short that run 12's first detailed route left where the fenced west units meet
                             the channel between the array rows
crossings                    the synchronous reset, taken from the reset synchronizer, also feeds the clock-gate
                             enables and memory controls through logic, and the check traces the raw reset through
                             the synchronizer to them; each needs the reset from a register of its own
electrical                   not yet diagnosed; the worst pin is a repair buffer ahead of the scan input of lane
                             1's walk register
slack                        the invalidation request's input path to the range registers, and one ATS output bit
ir                           the worst points are the payload macros, 6 um inside the east edge; the grid there
                             has not yet been analysed
============================ ======================================================================================

Failed or unchecked
-------------------

The run ended with ``SIGNOFF FAIL``: 18 passed (gatesim, drc and mutants too, the last at 26 of 30 and 20 of 20),
failed crossings, routing, ir, lvs, slack and electrical, and ended in error on sdc, exceptions, clocks and
constrained, whose timing audit at func/SS did not finish within its 60 minutes, and on record, since
``runs/signoff.csv`` has no row yet. DRC ran on 87 of the die's 432 windows, with the memories as black boxes. Each
failure and error stands in ``signoff/pending``.

::

    PASS  drc          3 of 3 items passed, 5317 s
    ERROR sdc          0 of 1 items passed, 5751 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    figures: synth_cells=80626 core_area_um2=40059 cell_area_um2=15308 power_mw=110.87 setup_slack_ns=-0.051444
             hold_slack_ns=0.008776
    SIGNOFF FAIL dtlb (not signed off): 18 passed; failed: crossings, routing, ir, lvs, slack, clocks, electrical,
    sdc, constrained, exceptions, record
