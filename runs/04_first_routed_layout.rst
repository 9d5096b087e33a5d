Run 04: the first routed layout
===============================

RTL of commit 9e996eb, flow of commit 7da8941 (the macro clock buffers' first delay guess still 40 ps), from the
placement with stitched chains to GDS, then ``signoff run signoff/dtlb.toml --only slack,electrical,clocks``.

Cause
-----

The first pass from placement to GDS, with the fixes of runs 01 to 03: a buffer of its own for each macro clock, no
track adjustment at global routing, and V4 blockages over the macro pin edges while the router runs. It was the
first layout that sign-off could read.

Fix
---

None in this run; it measured. Sign-off found the setup miss of the release unit's port path, which the RTL of
commit 3fca2bd retimes (run 05), and 72 ports that meet logic without a buffer, which run 06 buffers.

Report lines
------------

::

    FAIL  electrical   12 of 13 items passed, 984 s
            fail port_buffers: 72 ports meet logic with no buffer or pad between: ats_cpl_ready, ats_req_ready,
            inv_req_ready, inv_req_size[0], inv_req_size[1] and 67 more
    FAIL  slack        34 of 36 items passed, 988 s
            fail setup/func/SS: -0.30464 ns (at least 0), rsp1_ready to u_release.g_bank[1].r2_link[7]$_DFFE_PP_/D;
            1010 of 36600 endpoints miss, by 63.87 ns in all
            fail setup/func/TT: -0.049282 ns (at least 0), ...; 23 of 36600 endpoints miss, by 0.6704 ns in all
    clk slow 3713 port registers off the mean                 26.8 ps     <= 30 ps pass
    hold buffers: 8909, 65 on 1680 macro inputs, 5193 on scan inputs

Before and after
----------------

Stage by stage, the flow's own slack at SS for setup and FF for hold.

============================================ ============ ============ ============
figure                                       placement    clock tree   global route
============================================ ============ ============ ============
WNS (ps)                                     -268         -325         -329
TNS (ns)                                     -51.6        -86.1        -101
hold WNS (ps)                                --           +1.4         +1.5
============================================ ============ ============ ============

============================================ ===================
figure                                       value
============================================ ===================
sign-off setup WNS, TNS, func SS             -305 ps, -63.9 ns
sign-off setup WNS, func TT                  -49 ps
sign-off hold, both modes, every corner      met
global-route overflow                        0
M6 over the south row, fullest cut           99%
router violations                            0, in 914 s
register skew at SS and FF (final)           50.9 ps, 41.4 ps
port registers from the mean at SS and FF    26.8 ps, 19.7 ps
macro clocks from the registers' mean, SS    -25 to +15 ps
hold buffers, on macro inputs, on scan       8,909, 65, 5,193
inputs
design area, utilisation                     27,460 um2, 69%
GDS                                          178 MB, macros empty
============================================ ===================

Failed or unchecked
-------------------

Setup at SS and TT and the port buffers failed sign-off. Its clocks check was stopped after 24 minutes, when the
layout of run 06 replaced this one, so it gave no verdict here. The flow's route stage did not yet report slack on
extracted wires.
