Run 06: skew bound and port buffers
===================================

Commit ebbec25 (RTL of 1829466), from synthesis to GDS in 676 s, then ``signoff run signoff/dtlb.toml --only
slack,electrical,clocks --out build/signoff/pd``.

Cause
-----

Run 05 left port registers 37 ps from the mean arrival, and run 04's sign-off found 72 switching ports that meet
logic without a buffer: synthesis and the placer buffer most ports, and the repairs that follow take some of those
buffers out again or drive outputs from logic.

Fix
---

The tools' settings bound the tree's skew to 30 ps. After the last repair at global routing ``flow/port_buffers.tcl``
puts a ``BUFx4`` between each such port and its logic (78 ports here), and the incremental global route and the
detailed router take them in.

Report lines
------------

::

    [INFO CTS-0901]  Latency 348.7 - 371.9 ps, skew 23.2 ps, largest slew at a register 55.0 ps, wire 62128 um
    port buffers: 78 ports, such as ats_cpl_valid ats_req_ready {inv_req_pasid[0]} {inv_req_pasid[18]} ...
    clk slow 3105 port registers off the mean                 14.4 ps     <= 30 ps pass
    hold buffers: 9524, 2 on 1680 macro inputs, 5887 on scan inputs
    PASS  electrical   13 of 13 items passed, 849 s
    FAIL  slack        35 of 36 items passed, 852 s
            fail setup/func/SS: -0.012733 ns (at least 0), u_release.record_entry[7]$_DFF_P_/QN to
            u_release.u_payload_b1_h1.u_macro/wdata_in[63]; 5 of 36395 endpoints miss, by 0.02647 ns in all

Before and after
----------------

============================================ ============ ============
figure                                       run 05       run 06
============================================ ============ ============
register skew at SS, at FF (final)           74 ps, 68 ps 28 ps, 27 ps
port registers from the mean, SS and FF      37 ps, 37 ps 14 ps, 9 ps
clk insertion delay at SS                    340-414 ps   338-366 ps
hold buffers, on macro inputs, on scan       9,422, 5,    9,524, 2,
inputs                                       4,908        5,887
ports that meet logic without a buffer       72 (run 04)  0
WNS, TNS after routing, the flow's           -34, -0.52   -20, -0.15
hold WNS after routing, the flow's           +9.1 ps      +11.1 ps
sign-off setup WNS, func SS                  --           -12.7 ps
sign-off setup, ends missing, TNS            --           5, -26 ps
sign-off hold, worst at FF                   --           +11.2 ps
global-route overflow                        0            0
M6 over the south row, fullest cut           73%          61%
router violations, routing time              0, 63 s      0, 114 s
design area, utilisation                     27,083, 68%  27,381, 69%
============================================ ============ ============

The five ends that miss at SS: the payload macro's write data from ``record_entry`` (-12.7 ps), a miss-file
completion register from the skid tag (-6.4 ps), the invalidation state from ``rsp1_ready`` (-4.9 ps), and two
counter bits from the release's fault flag (-1.4 and -1.0 ps). The payload macro's clock came 52 ps before that of
the launching register at sign-off's extraction, where the flow's placement estimate put it 6 ps before the mean.

Failed or unchecked
-------------------

Setup in the functional mode at SS failed sign-off by 12.7 ps at five ends; TT, FF and the shift mode met, and hold
met everywhere. Run 07 gives the payload macro clocks 25 ps of lag and closes every end within reach. The flow's
clock report reads placement estimates of the wires, not extraction.
