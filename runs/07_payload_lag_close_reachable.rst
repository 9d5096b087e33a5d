Run 07: payload macro lag and closing the ends within reach
===========================================================

Commit fa41b26, whose RTL is that of 1f0dc28 (invalidation and miss-file changes), from synthesis to GDS in 671 s,
then ``signoff run signoff/dtlb.toml --only slack,electrical,clocks``.

Cause
-----

Run 06 missed setup at sign-off by 12.7 ps into the payload macro's write data and by up to 6 ps at four more ends,
where the repairs had stopped on their price of area. The payload macro's clock had come before that of the
launching register.

Fix
---

The payload macro clocks were aimed 25 ps after the registers' mean, the arrays still at the mean, and the tools'
settings had the repairs close every end within reach (``set_opt_config -close_reachable 1``) at the tree and at
global routing.

Report lines
------------

::

    [INFO RSZ-9943] Work on ends within reach took +0.11 % of area: 560 endpoints miss (1048 before).
    u_release.u_payload_b1_h1.u_macro/wclk: slow +41.8 ps fast +26.1 ps from the registers' mean
    hold buffers: 9439, 42 on 1680 macro inputs, 5325 on scan inputs
    PASS  electrical   13 of 13 items passed, 1286 s
    FAIL  slack        35 of 36 items passed, 1290 s
            fail setup/func/SS: -0.080564 ns (at least 0), rsp1_ready to u_release.g_bank[1].flight_owed$_SDFFE_PP0P_/D;
            300 of 37014 endpoints miss, by 5.486 ns in all

Before and after
----------------

The RTL changed too (84,332 cells against 72,357), so this run does not isolate the two settings; run 08 does.

============================================ ============ ============
figure                                       run 06       run 07
============================================ ============ ============
cells after synthesis                        72,357       84,332
WNS, TNS after placement                     -135, -18.1  -121, -8.7
WNS, TNS after routing, the flow's           -20, -0.15   -90, -7.8
sign-off setup WNS, TNS, func SS             -12.7, -0.03 -80.6, -5.49
sign-off setup ends missing                  5            300
sign-off hold                                met          met
register skew, port registers, at SS         28, 14 ps    39, 14 ps
clk insertion delay at SS                    338-366 ps   392-430 ps
payload macro clocks from the mean, SS       -10 to +2 ps +5 to +42 ps
hold buffers, on macro inputs                9,524, 2     9,439, 42
M6 over the array rows, fullest cut          61%          83%
router violations                            0            0
design area, utilisation                     27,381, 69%  28,522, 72%
============================================ ============ ============

Failed or unchecked
-------------------

Setup at SS failed sign-off by 81 ps on the new RTL, whose worst path runs from ``rsp1_ready`` into the release
unit's ``flight_owed``. The clocks check was stopped before its end, when run 09's flow replaced this one. Both
settings were taken out again after run 08.
