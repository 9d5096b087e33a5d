Run 20: the flow of run 19 on the RTL of commit 057d87a
=======================================================

The RTL of commit 057d87a (the invalidation request behind a port register, a reset register in each unit, the
invalidation's range copied beside each compare) with the flow of run 19, from synthesis to GDS, four threads, and
``signoff run signoff/dtlb.toml --only slack,electrical``. The flow is unchanged: it finds the new port registers by
their connections.

Cause
-----

The RTL changes beside this work; the flow must find the registers at the ports by query and place them, whatever
their names.

Fix
---

None beyond runs 16 and 17.

Report lines
------------

::

    port registers: 1438 found, 350 beside their pins (805 drive outputs), 1088 held to a fence that does not reach the pin
    route: 0 violations left
    FAIL  slack        35 of 37 items passed, 1375 s
            fail setup/func/SS: -0.037939 ns (at least 0), req1_valid to u_ingress.g_port[1].slot[1][59]$_DFFE_PP_/D;
            11 of 37283 endpoints miss, by 0.2105 ns in all
    SCAN PASS

Before and after
----------------

============================================ ============ ============ ============
figure                                       run 13       run 19       run 20
============================================ ============ ============ ============
cells after synthesis, registers             80,638,      80,638,      82,389,
                                             16,898       16,898       17,488
port registers beside their pins             --           267          350
WNS, TNS after global routing (flow)         -87, -4.12   -2.2, -0.004 -16, -0.07
global-route bins over their free tracks     --           105          88
router violations, detailed routing          0, 985 s     19, 2,503 s  0, 65 s
sign-off setup WNS, TNS, func SS             -71.9, -1.46 -1.8, -0.003 -37.9, -0.21
ends missing setup                           62           4            11
sign-off output setup, func SS               met          +61 ps       +184 ps
sign-off hold, both modes, every corner      +4.7 ps      +7.4 ps      +14.0 ps
pins over the slew or load limit             0            0            0
hold buffers, on scan inputs                 7,815, 4,176 4,839, 74    5,437, 106
design area                                  27,912 um2   27,732 um2   27,915 um2
============================================ ============ ============ ============

Run 13's global-route figures are those of its own repair (the route stage after its tree). In run 20 the register
insertion is 342 to 379 ps at SS, skew 37 ps at SS and 30 ps at FF, and port registers lie within 13 ps of the
mean. By the flow's extraction the link side's port classes have +93 ps (``ats_cpl``), +146 ps (``inv_req``), +182 ps
(``ats_req``) and +155 ps (``inv_cpl``) of setup slack at SS. ``check-scan`` on the routed
netlist (seven chains of 2,487 or 2,488 on clk, one of 64 on ring_clk), ``report-clocks CLOCK_STAGE=final`` and
``check-vt`` passed.

Failed or unchecked
-------------------

Setup at SS misses by 38 ps on 11 ends: the accelerator request valids into the ingress slots. ``req1_valid`` passes
an AND, an OR and a buffer of 29 loads into each slot's enable multiplexer, and the input's hold, whose budget is
0 ps from the mean, put seven hold buffers (about 230 ps at SS) on the same path: that input meets logic before any
register, as the ATS completion and invalidation inputs did. Sign-off's pending list keeps three rows under which
nothing fails here either. Clocks, routing, LVS and the other sign-off checks were not run; the run is not the
project's delivered layout.
