Sign-off 04: the final revision's netlist differs from its synthesis
====================================================================

``make signoff SIGNOFF_REVISIONS=dtlb_final SIGNOFF_FLAGS=--record`` in a clean clone of commit 9d6cf95, on layout
run 24. The hand-off views were built and checked first; the run was stopped after its equivalence, power and IR
checks had failed, since every later figure would judge a netlist that the layout had broken.

Report lines
------------

::

    PASS  size         2 of 2 items passed, 62 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  structure    6 of 6 items passed, 109 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  design       14 of 14 items passed, 262 s
    PASS  crossings    7 of 7 items passed, 335 s
    PASS  frozen       2 of 2 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 539 s
    FAIL  equiv        5 of 6 items passed, 650 s
            fail registers: 12 of 19213 registers' next states differ from the synthesised netlist:
            u_miss_file.active_pasid[16], u_miss_file.active_pasid[22], u_miss_file.active_pasid[2],
            u_miss_file.active_pasid[36], u_miss_file.ats_req_pasid[16] and 7 more
    ERROR power        0 of 1 items passed, 1034 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: error: cycle 336:
            ATS request tag 13 (pasid 4a5a5 page 6de002081d86a priv 0 no_write 0 execute 1) matches no waiting
            request and no prefetch
    ERROR ir           0 of 1 items passed, 1034 s

    view check: input ats_cpl_valid   setup budget: model 622.1, block 603.5 ps   MISS
    view check: input ats_req_ready   setup budget: model 573.8, block 579.2 ps   MISS

Diagnosis
---------

Every differing register reads PASID bit 2 or bit 16 of a miss-file entry, and the routed netlist's ATS request
carried PASID 0x4A5A5 for 0x5A5A5. The clock tree stage's database showed why: chain 2's last flip-flop,
``u_miss_file.g_entry[4].pasid_q[2]``, drove ``rebuffer21170``, a repair buffer whose output also fed two functional
loads. The scan reorder walks back from each scan output through buffers to the one nearest the flip-flops and
connects that buffer's input to the chain's new last flip-flop. It stepped over nets with other loads, so a repair
buffer that placement had put on the old last flip-flop's output, shared between the scan output and functional
logic, was moved to the new last flip-flop, and its functional loads with it. In the base the buffers on that way
happened to drive the scan outputs alone, so sign-off 03's equivalence passed.

Fix
---

Commits 01762cf and 1d7513d: the walk steps back only over nets that lead to the scan output alone, and otherwise
gives the port a buffer of its own. The stage now traces the source of every input pin but the scan inputs through
buffers before and after the reorder, leaves out the buffer inputs on the way to each scan output, and fails if any
source changed. On run 24's placed database with the old walk, it failed as it should::

    Error: cts.tcl, 242 scan reorder: 8 functional inputs changed their driver, such as _10850_/A from
    u_miss_file.g_entry\[13\].pasid_q\[16\]$_DFF_P_/QN to u_release.g_bank\[1\].g_position\[33\].relaxed_q$_DFF_P_/QN

The first version of the check also counted the inputs of buffers behind the first one on the way to a scan output,
and failed the base's correct walk on ``_09349_/A``; commit 1d7513d leaves those out.

Failed or unchecked
-------------------

The hand-off view check missed on two inputs: the SS model's budget for ``ats_cpl_valid`` is 18.6 ps above the
block's own timing (15.9 ps in the base), and that for ``ats_req_ready`` 5.4 ps below it. No check after the IR
drop ran. The flow runs no equivalence of its own, so only sign-off found the fault.
