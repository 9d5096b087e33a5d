Sign-off 16: the repaired RTL recorded
======================================

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 43a3797, from 11:43 on: layout run 34 of
both revisions side by side (synthesis to GDS, eight threads, about 13 minutes), then both revisions' views, sign-off
runs (``-j 4``) and own checks side by side. The RTL carries the repairs of the invalidation rule, of lane
starvation and of the release valve (README, Status).

Cause of the failure
--------------------

``electrical`` fails one item in each revision::

    dtlb:        fail port_buffers: 1 ports meet logic with no buffer or pad between: inv_req_valid
    dtlb_final:  fail port_buffers: 1 ports meet logic with no buffer or pad between: inv_req_ready

The flow buffers a port at global routing (``flow/port_buffers.tcl``) only where one of its loads, or its driver, is
not already a buffer, an inverter or a hold cell. The hold trim and the route repair after routing remove or replace
such cells: in the routed base ``inv_req_valid`` drives the AND gate of the handshake directly, and in the final
revision a NOR gate drives ``inv_req_ready``. The fix, buffering the ports again in the scripted route repair stage,
was not made or run. Both rows stand in ``signoff/pending``.

Report lines, base
------------------

::

    PASS  bench        16 of 16 items passed, 739 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 1636 s
            note: not a full proof: 1 of 55380 compare points rest on 20000 random cycles (u_miss_file.active_grant_parity[1])
    FAIL  electrical   12 of 13 items passed, 1848 s
    PASS  slack        36 of 36 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 6026 s
            note: survivor 20 (all): rtl/dtlb_release.sv:529: bit 2 of a constant inverted in 'normal_wait == 5'd31'
    SIGNOFF FAIL dtlb (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

======================================== ================== ==================
figure                                   release 1.3        run 34
======================================== ================== ==================
setup at SS (ps)                         +22.2              +47.4
hold at FF (ps)                          +9.5               +3.9
power at the workload (mW)               114.55             113.68
cells synthesised                        91,291             89,149
cell area (um2)                          14,920.7           14,727.9
wire length (m)                          1.247              1.207
longest invalidation (cycles)            --                 615
stale hits after invalidation            --                 0
======================================== ================== ==================

Not done or unchecked
---------------------

- The final revision: ``SIGNOFF FAIL dtlb_final (not signed off): 28 passed; failed: electrical``; setup +38.3 ps,
  hold +2.5 ps, 114.91 mW, bench list 54 s; ``runs/signoff.csv`` holds both revisions' rows.
- The port fix, a new layout and a passing sign-off; no release run.
- No layout picture of run 34 was made.
