Run 18: clock derate and the depth of the tree
==============================================

The clock-derate part of the misses, read with the flow's timer on the global routes of the frozen netlist
(this commit's flow, before runs 16 and 17) and on run 12's sign-off extraction; then the tree alone, built with
other settings on run 16's placement; and an early clock for the inputs' first registers, through global routing
on run 17a's placement.

Cause
-----

The tree reaches the registers after 331 ps at SS (sign-off, run 13). The 5% derate, late on the launching clock
path and early on the capturing one, applies to the part of the tree that the two do not share, and an input or
output budget counts from a register at the mean arrival, which shares little more than the root with any other.

Fix
---

None kept. No tree setting came out more than 20 ps shallower, which is about 2 ps on a port path, and an early
clock for the inputs' first registers broke the port-register limit.

Report lines
------------

::

    [INFO CTS-0901]  Latency 344.5 - 377.9 ps, skew 33.3 ps, largest slew at a register 31.4 ps, wire 54242 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 197.5 ps before its last register. Reports count that as skew; it passes -max_skew.
    clk slow 2291 port registers off the mean                 30.4 ps     <= 30 ps MISS

Before and after
----------------

Setup slack at SS with and without the clock derate (``set_timing_derate -clock`` 1.0), the flow's timer on global
routes; the last row on run 12's routed layout with sign-off's SS extraction, where sign-off itself, with another
register at the mean, read -34.9 ps.

=========================================================== ========== ========== ==========
end (start)                                                 slack (ps) no clock    derate
                                                                       derate (ps) (ps)
=========================================================== ========== ========== ==========
``u_invalidate.inv_cpl_itag[0]`` (``inv_req_valid``)        -64.8      -27.2      37.6
``u_invalidate.range_pasid[1]`` (``inv_req_valid``)         -62.1      -24.6      37.5
``u_lane0.clear_ways[4]`` (``u_invalidate.range_page[15]``) -61.0      -31.0      29.9
``u_miss_file.entry_stale[16]`` (``active_pasid[4]``)       -57.8      -42.2      15.6
``ats_req_va[12]`` (``u_miss_file.ats_req_va[0]``)          +10.0      +38.7      28.7
``ats_req_va[12]``, run 12 routed                           -74.2      -47.6      26.6
=========================================================== ========== ========== ==========

So the derate is 37 ps of the input misses, 27 to 29 ps of the output path of sign-off 01, 30 ps between the
invalidation engine and the lanes, and 16 ps inside the miss file.

The tree alone on run 16's placement, clk at SS (``CTS-0901``, before the macro buffers and repairs); every setting
also has ``-sink_clustering_max_diameter 20 -max_skew 30 -no_timing -max_sink_slew 40`` as the flow has.

============================================================== ============ ======= ======= ======== ==========
settings                                                       latency (ps) skew    depth   buffers  gates
                                                                            (ps)                     early (ps)
============================================================== ============ ======= ======= ======== ==========
flow: ``BUFx12`` root and tree                                 344 to 378   33      7 to 9  2,768    198
``-sink_clustering_size 30``                                   361 to 393   32      8 to 11 2,736    189
``BUFx24`` root, ``BUFx12``, ``BUFx16f``, ``BUFx24``           366 to 386   20      9       2,775    191
``BUFx24`` root and tree, ``-distance_between_buffers 80``     325 to 357   32      8 to 10 2,712    202
the same, ``-distance_between_buffers 150``                    353 to 384   31      7 to 10 2,723    195
the same at 80, ``-sink_clustering_max_diameter 30``           378 to 418   40      9 to 10 2,298    234
============================================================== ============ ======= ======= ======== ==========

The tree reaches its clock gates about 200 ps before the last register, and the gated branches set the latency;
larger trunk buffers move it by 20 ps at best, about 2 ps less derate on a port path.

Run 17a's placement and flow, with the first registers of the inputs (``bus_in_*`` and seven ring and request bits)
aimed 15 ps before the mean arrival, through global routing:

============================================ ============ ============
figure                                       run 17a      early inputs
============================================ ============ ============
port registers off the mean, SS              13.8 ps      30.4 ps
hold buffers, on scan inputs                 5,212, 6     5,121, 4
hold buffers in the B1 column, density       3,583, 93%   3,418, 93%
WNS, TNS after global routing                -35, -0.22   -34, -0.19
============================================ ============ ============

Failed or unchecked
-------------------

The early clock broke the specification's 30 ps for port registers and saved 91 hold buffers, since the nearest
branch net put some registers 30 ps early and left others at the mean; it is not kept. The trials built the tree
alone, without the macro buffers and repairs, and were not routed.
