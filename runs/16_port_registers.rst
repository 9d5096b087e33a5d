Run 16: port registers beside their pins
========================================

The frozen netlist of this commit from synthesis to global routing, four threads, once with the flow as it stood
(the baseline, which gave run 12's and run 14's figures again) and once with the port registers placed by
``flow/port_registers.tcl``; the scan chains are still stitched by location.

Cause
-----

Sign-off 01 and run 12 missed ``ats_req_va[12]`` at SS by 34 ps, straight from ``u_miss_file.ats_req_va[0]``. On run
12's routed layout the register stood 100 um from its pin (10 um east, 90 um south), so its ``SDFHx1`` drove 20 fF
at 327 ps of slew (206 ps from clock to output), and an ``INVx1`` and two more inverters took the rest: 495 ps from
its clock pin to the port. In the flow's timer on sign-off's extraction its clock arrived at 366 ps late-derated,
against 308 ps early-derated at the register that stood for the mean, 27 ps of it derate (run 18). The placer had put the ATS request registers 33 um from their pins on average and up to
149 um, and the ``rsp0`` registers 58 um.

Fix
---

``flow/port_registers.tcl`` finds, by connectivity alone, the registers that drive an output port through buffers and
inverters, and the registers whose D an input port drives through buffers and inverters. ``flow/place.tcl`` and
``flow/global_place.tcl`` stand each beside its pin, 1 um inside the core, hold it there through global placement so
that its logic follows it, and free it for legalization and repair. Output registers become ``SDFHx4``, the
fastest of the four drives from 3 fF up at SS. A register whose fence does not reach its pin (the bus columns)
stays to its fence.

Report lines
------------

::

    port registers: 1355 found, 267 beside their pins (805 drive outputs), 1088 held to a fence that does not reach the pin
    port slack output ats_req          152.4 ps  ats_req_va[18]
    u_ingress.g_port[1].slot[1][57]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1291.30 1303.58  -12.28 (VIOLATED)

Before and after
----------------

The flow's own figures, setup at SS and hold at FF.

============================================ ============ ============
figure                                       baseline     run 16
============================================ ============ ============
WNS, TNS after placement (ideal clocks)      -35, -0.04   +23, 0
WNS, TNS after the clock tree and repair     -118, -2.70  +6, 0
hold WNS after the clock tree                +5.2         +14.9
WNS, TNS after global routing and repair     -68, -3.06   -12, -0.02
hold WNS after global routing                +12.9        +15.0
hold buffers, on scan inputs                 7,815, 4,176 10,134, 5,070
global-route bins over their free tracks     94           95
design area after global routing             27,912 um2   28,136 um2
============================================ ============ ============

Worst setup slack of each port class at SS after global routing, in ps, from a global route made again in a
session of its own (``report_port_slack`` of ``flow/report_timing.tcl``; the stage's own report differs by a few
ps), and after placement with ideal clocks.

================= ============ ============ ============ ============
class             placement,   placement,   global       global
                  baseline     run 16       routing,     routing,
                                            baseline     run 16
================= ============ ============ ============ ============
out ats_req       +78          +213         +10          +120
out inv_cpl       -35          +208         -42          +71
out rsp0          +229         +377         +180         +391
out rsp1          +273         +401         +208         +350
out bus_out       +165         +208         +119         +148
out ring_out      +2,773       +2,803       +2,774       +2,795
out ats_cpl ready +114         +53          +30          +87
out inv_req ready +147         +39          +86          +108
out req0 ready    +131         +151         +2           +48
out req1 ready    +181         +154         +107         +62
in ats_cpl        +77          +118         -27          +33
in inv_req        +87          +28          -65          -8
in bus_in         +324         +361         +186         +142
in req0           +59          +85          +27          +8
in req1           +71          +97          +16          +1
in ring_in        +2,404       +2,382       +2,322       +2,276
in ats_req ready  +28          +54          -6           +14
in inv_cpl ready  +115         +64          +19          +20
in rsp0 ready     +98          +109         +70          +51
in rsp1 ready     +134         +125         +69          +36
================= ============ ============ ============ ============

Every output class with registers gained 30 to 250 ps. The ready outputs come from logic, not registers; their worst
paths start at ``rst_n`` and the reset synchronizer. Of the inputs only ``bus_in`` (in its column) and five ring and
request bits have first registers in this netlist; the ATS completion and invalidation request inputs still reach
logic before a register.

Failed or unchecked
-------------------

The input classes moved both ways: ``req0``, ``req1``, ``bus_in``, the response ready inputs and ``req1_ready``
lost 16 to 45 ps, all still met at global routing; ``inv_req`` and ``ats_cpl`` gained, and ``inv_req_valid`` still
misses by 8 ps through the invalidation engine's logic, and ``req1_valid`` by 12 ps in the stage's own report. The hold
buffers on scan inputs rose by 900 with the registers moved; run 17 takes them out. The bus columns stay where the
floorplan fences them, 17 um (``bus_in``) and 67 um (``bus_out``) from their pins. Not routed; run 19 routes runs
16 and 17 together.
