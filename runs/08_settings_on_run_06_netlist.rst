Run 08: the two settings of run 07 on run 06's netlist
======================================================

Flow of commit 9f3bb75 with the RTL of commit ebbec25 (that of run 06) checked out over it, from synthesis to GDS in
1,209 s. Synthesis and placement repeat run 06 exactly (placed TNS -18,111.66 ps in both), so the difference from the
clock tree on is that of the payload macro lag and of closing the ends within reach.

Cause
-----

Run 07 changed the RTL along with the two settings, so it could not tell what they gained.

Fix
---

None kept: both settings were taken out again (commits 25efe48 and 272d9e3), since the routed slack came out worse
and the tree and global route stages took twice as long.

Report lines
------------

::

    [INFO RSZ-9943] Work on ends within reach took +1.23 % of area: 412 endpoints miss (1141 before).
    run 06  u_release.u_payload_b1_h1.u_macro/wdata_in[63] (fakeregfile_128x64) 1230.86 1251.36  -20.49 (VIOLATED)
    run 08  u_invalidate.range_page[33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1249.85 1283.22  -33.38 (VIOLATED)
            u_release.u_payload_b1_h1.u_macro/wdata_in[47] (fakeregfile_128x64) 1275.87 1306.03  -30.16 (VIOLATED)

Before and after
----------------

============================================ ============ ============
figure                                       run 06       run 08
============================================ ============ ============
WNS, TNS after the tree and its repair       -144, -36.1  -129, -13.5
WNS, TNS after global routing and repair     -52, -7.1    -72, -5.6
WNS, TNS after routing, the flow's           -20, -0.15   -33, -0.59
hold WNS after routing, the flow's           +11.1 ps     +5.2 ps
payload macro clocks from the mean, SS       -10 to +2 ps +18 to +42 ps
hold buffers, on macro inputs, on scan       9,524, 2,    10,530, 27,
inputs                                       5,887        5,788
design area, utilisation                     27,381, 69%  27,619, 70%
clock tree, global route stages              136 s, 112 s 530 s, 216 s
============================================ ============ ============

Failed or unchecked
-------------------

Sign-off was not run on this layout; the flow's extracted slack stood 8 ps below sign-off's in run 06. A single pair
of runs cannot separate the two settings from the repairs' own scatter of about 10 ps.
