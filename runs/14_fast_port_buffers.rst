Run 14: port buffers of the low threshold
=========================================

Run 13's database after the clock tree (commit 52a4106, frozen RTL and outline), then global routing, detailed
routing and GDS with the flow of commit 7787afd, and ``signoff run signoff/dtlb.toml --only slack,electrical``.

Cause
-----

Run 13's worst path at sign-off ran from ``inv_req_valid`` through its port buffer, a regular-threshold ``BUFx4``
that took 61 ps, into the invalidation engine. The port buffers come after the last repair at global routing, so
nothing resized it.

Fix
---

``flow/port_buffers.tcl`` takes the low-threshold ``BUFx4``.

Report lines
------------

::

    port buffers: 68 ports, such as ats_cpl_valid ats_req_ready inv_cpl_ready {inv_req_pasid[0]} {inv_req_size[1]}
    route: 0 violations left
    u_invalidate.inv_cpl_itag[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1255.27 1308.56  -53.29 (VIOLATED)

Before and after
----------------

The flow's own figures at SS for setup and FF for hold.

============================================ ============ ============
figure                                       run 13       run 14
============================================ ============ ============
WNS, TNS after global routing and repair     -87, -4.12   -68, -3.06
WNS, TNS after routing                       -70, -1.28   -53, -0.77
hold WNS after routing                       +8.7 ps      +6.2 ps
router violations, detailed routing          0, 1,005 s   0, 1,585 s
hold buffers, on macro inputs, on scan       7,815, 4,    7,815, 4,
inputs                                       4,176        4,176
M6 over the south row, fullest cut           74%          74%
design area, utilisation                     27,912, 70%  27,912, 70%
============================================ ============ ============

Sign-off, ``--only slack,electrical``:

::

    FAIL  electrical   9 of 13 items passed, 725 s
            fail slew/func/SS: 17 pins over; worst rebuffer17935/A 0.5508 ns (at most 0.32),
            u_miss_file.active_pasid[8]$_DFFE_PP_/SI 0.5506 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst rebuffer17935/A 0.3703 ns (at most 0.32), ...
    FAIL  slack        35 of 37 items passed, 727 s
            fail setup/func/SS: -0.053844 ns (at least 0), inv_req_valid to u_invalidate.inv_cpl_itag[0]$_DFFE_PP_/D;
            32 of 36104 endpoints miss, by 0.8541 ns in all

============================================ ============ ============
sign-off figure                              run 13       run 14
============================================ ============ ============
setup WNS, TNS, func SS                      -71.9, -1.46 -53.8, -0.85
ends missing setup                           62           32
hold, both modes, every corner               met          met
pins over the slew limit at SS, at TT        0, 0         17, 4
worst slew                                   --           551 ps
============================================ ============ ============

Failed or unchecked
-------------------

The faster port buffers took 18 ps off the worst path, but this route detoured differently through the crowded west
region (26 minutes of detailed routing against 16), and 17 pins broke the slew limit again, up to 551 ps on a scan
link into the miss file, beyond the fifth of each limit kept in hand at global routing. Run 13's layout, which passed
the electrical check, stays the delivered one. Setup at SS still fails. The clocks check was not run on this layout,
whose clock tree is run 13's. The slack check also found a row of the project's pending list (output setup at SS)
under which nothing fails any more.
