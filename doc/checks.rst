Fretsaw-DTLB project checks
===========================

These checks cover what the sign-off command does not check: the scan chains in shift, unknown values after reset, the
Vt mix, cells that drive nothing, the integrator's views and the bench runs outside sign-off's list. Each is a make
target that fails on a miss. Each has a bad input in ``tests/cases/`` and a target ``NAME-bad`` that passes only when
the check fails on it; the bench runs' bad input is a run name. A missing input, a line that can't be parsed, a crash,
a time-out or a simulation that ends without its verdict fails the check. Generated files go to ``build/checks/``,
and the view check's beside the views.

Scan shift
----------

``make check-scan`` simulates the stitched netlist in shift mode, with ``scan_en`` and ``test_mode`` high and both
clocks running at the shift mode's 100 MHz. By default it reads the chain list of the clock tree stage, which orders
the chains again, and the routed netlist. With ``SCAN_CHAINS=build/dtlb/place/scan_chains.txt`` and
``SCAN_NETLIST=build/dtlb/global_place/dtlb.v`` it checks the stitch of global placement instead. The chains are
described in the Fretsaw-DTLB floorplan, section Scan.

``tests/scan/scan_chains.py`` reads the chain list. It fails on a line it can't parse, on chains out of order, on
any chain set other than seven chains on ``clk`` and one on ``ring_clk``, and on a scan flip-flop of the netlist that
is in no chain and is not a synchronizer's first stage or a spare flip-flop. A spare flip-flop (``spare_*``) stands
outside the chains only with D, SI and SE on a ``TIELO`` cell's output, and fails the check otherwise. It writes each chain's length and clock, the number of
inversions up to each flip-flop, and a probe of each flip-flop's output in chain order.

``tests/scan/scan_shift_tb.sv`` starts from X. Into each ``scan_in`` it shifts a pattern as long as the chain plus
64 bits, a walking one followed by random bits, and then as many random bits as the chain is long to push the pattern
out. Every bit must leave ``scan_out`` exactly the chain's length of cycles later, inverted once for each inverting
flip-flop in the chain. For 64 cycles after a chain is full, every flip-flop must hold the bit and polarity that its
place in the list predicts, so the list must match the netlist link by link.

The netlist runs on the kit's cell models with zero delays, and the macros run on their own models. The kit has
models for RVT cells only, so ``tests/scan/cell_models.py`` also writes each model under its LVT and SLVT name. It
delays each flip-flop's output by 10 ps, so that no new output can reach a flip-flop whose clock comes through more
buffers in the same time step. A netlist written from the clock tree stage shifted the same with and without that
delay.

Each stitch writes the chain list again, at global placement and at placement, and the clock tree stage writes its
own. Both stitches gave the same list here. A chain list and a netlist from different runs fail the check.

Four-state reset
----------------

``make check-four-state`` simulates the RTL of ``dtlb`` in four states. Every register and memory starts at X.
``tests/four_state/four_state_tb.sv`` asserts both resets from X. It holds ``rst_n`` low for 8 ``clk`` cycles and
``ring_rst_n`` low for 4 ``ring_clk`` cycles, then releases them. From the first rising edge of each clock that sees
its reset low, no control output of that clock's domain may be X or Z in any cycle. The resets are described in the
Fretsaw-DTLB interface specification, section Resets.

============ ===================================================================================================
domain       control outputs
============ ===================================================================================================
``clk``      ``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``, ``ats_req_valid``,
             ``ats_cpl_ready``, ``inv_req_ready``, ``inv_cpl_valid``, ``scan_out``
``ring_clk`` ``ring_out_valid``
============ ===================================================================================================

The inputs stay idle, with valids low and readies high, until the ready outputs rise after the clear walk and for
300 cycles after that. Then one read miss enters on each request port, and the testbench answers each ATS request
with a translation. A ring read of the ID register passes, and one invalidation runs. So every valid output rises,
and its payload (``rspN_*``, ``ats_req_*``, ``inv_cpl_itag``, ``ring_out_data``) must be known in every cycle in
which the valid is high. The check fails if the ready outputs, the responses or the invalidation stall for 3,000
cycles.

Vt mix
------

``make check-vt`` runs ``tests/vt/vt_share.py`` on the routed netlist (``VT_NETLIST``). It counts the standard-cell
instances by the suffix of their names, ``_R``, ``_L`` and ``_SL``, and fails where SLVT cells exceed the
specification's 35% of cells. Taps, fill and decap cells carry no logic, so they are not counted, and neither are
the macros. An instance of any other cell fails the check.

Unloaded cells
--------------

Each layout stage, from global placement to the route stage's repair round, runs ``flow/unloaded.tcl`` before it
writes its database, and stops, naming the cells, where a cell's outputs drive nothing: no output pin is on a net with
a load or a port. One used output of a cell with several is enough, fill, tap and decap cells have no outputs, and
cells whose names start with ``spare_`` are left out. ``make check-unloaded`` runs it on a stage's database
(``UNLOADED_STAGE``, ``final`` by default).

Unbuffered ports
----------------

The global route stage buffers each port that switches and meets logic (Fretsaw-DTLB floorplan, section Routing). That
stage and the later ones that write a database (the route stage, the hold trim and the repair round) run
``flow/unbuffered.tcl`` before they write, and stop, naming the ports, where an input has a load that is not a buffer,
an inverter or a hold cell, or an output has a driver that is none of these. The clocks, ``scan_en`` and ``test_mode``
are left out. ``make check-unbuffered`` runs it on a stage's database (``UNBUFFERED_STAGE``, ``final`` by default).

Layout run 35 built again from its clock tree databases with the check in place reported no such port at any stage in
either revision, and its routed DEF files and netlists came out byte for byte as before.

Views
-----

``make check-views`` checks the integrator's views that ``make handoff`` builds: pins against the top module's ports,
the LEF's pin shapes against the DEF's, and each timing model's port budgets against the block's own timing at its
corner. The Fretsaw-DTLB integration notes, section Views, give its items and its results. On the models as written
it failed on ``ats_cpl_valid``'s setup budget in layout runs 22, 23 and 27, which led to the models' correction that
the same section describes; on the corrected models of runs 22 and 27 every item passes. In layout run 31 the written
SS models were pessimistic instead (``rsp0_ready`` of the base 15.8 ps, ``ats_cpl_valid`` of the final 8.7 ps under
the block's budget), which the correction then moved as well; the corrected models pass every item.

Patch count
-----------

``make eco-cones`` counts what a functional patch on release 1.1's routed layouts would copy in (``flow/eco_cones.py``,
on the synthesised netlists of release 1.1, rebuilt by ``make release-start``, and of this checkout): the registers
that the new netlist adds, every register, clock gate and macro input that they reach through logic, and the fan-in
cones of those endpoints back to registers, macros and ports. It stops on a file that holds no netlist and on a cell
that no Liberty file names. ``make eco-cones-same`` passes only when release 1.1's base netlist against itself gives
no changed endpoint and the Makefile in place of a netlist stops the count; both held. Layout run 32 gives the
figures.

Bench runs outside sign-off
---------------------------

``make ci-bench-other`` compiles the bench of each revision without optimisation and runs, side by side, the runs
that sign-off's list leaves out: ``way_choice`` and ``protocol`` in both, and the six prefetch runs with
``prefetch_random`` at seeds 1 and 2 in the final revision. Each run passes only when its log's last ``BENCH`` line
reads ``BENCH PASS``; a run that ends without one fails. It then runs ``no_such_run``, which the bench fails as an
unknown run, and passes only if that run fails. In CI every run passed and ``no_such_run`` failed (``test=no_such_run,
seed=1: BENCH FAIL``).

Results
-------

The scan and Vt checks ran on the netlists of commit 1f0dc28, built on the trial core of the floorplan document. The
four-state check ran on the RTL of commit f321d41. The simulator ran on 4 threads, and runtime is the target's wall
time.

========================= ===================== ==================================================== ======= =======
target                    input                 result                                               runtime verdict
========================= ===================== ==================================================== ======= =======
``check-scan``            global placement      17,340 flip-flops in chains of 2,468 (six), 2,469     16 s    pass
                          netlist               and 63, no miss
``check-scan``            netlist written from  the same                                              15 s    pass
                          the clock tree stage
``check-scan``            routed netlist        the same                                              14 s    pass
``check-four-state``      RTL                   1,241 ``clk`` and 248 ``ring_clk`` cycles, no         2 s     pass
                                                unknown value, every valid high at least once
``check-vt``              routed netlist        108,461 cells: 0 SLVT, 28,699 LVT (26.5%), 79,762      3 s     pass
                                                RVT, with 7,822 taps, 345,884 fill cells and 12
                                                macros left out
========================= ===================== ==================================================== ======= =======

Bad inputs
----------

Each bad input failed its check, so each ``-bad`` target passed. ``check-scan-bad`` runs the three scan cases and
``check-views-bad`` the three view cases, on the views of layout runs 22 and 27 with the same failures.

======================================== ================================== ================================== =======
bad input                                change                             failure seen                       runtime
======================================== ================================== ================================== =======
``scan_chain_swapped.awk``               flip-flops 1000 and 1001 of chain  chain 3, 70 flip-flop misses at    25 s
                                         3 swapped in a copy of the chain   places 1000 and 1001
                                         list
``scan_input_tied.awk``                  the netlist's 5000th scan input    chain 0, 1,272 bits out wrong and
                                         tied low                           20,901 flip-flop misses
``scan_spare_untied.awk``                the first spare flip-flop's scan   ``spare_channels_0_flip_flop_0``   1 s
                                         input on ``scan_en``               has SI off a tie-low output
``invalidate_ready_without_reset.patch`` the invalidation unit's ready      ``inv_req_ready`` unknown in cycle 2 s
                                         register without reset, in a copy  10, the first after the release
                                         of the RTL
``netlist_half_slvt.awk``                every second logic cell of the     SLVT share 50.0%                   3 s
                                         routed netlist renamed to SLVT
``cell_unloaded.tcl``                    on the global placement, a buffer  the added buffer and the port's    1 s
                                         on ``scan_en`` that drives         buffer ``_08595_``, 2 cells; the
                                         nothing, ``scan_out[3]`` off its   spare buffer not named
                                         buffer, and a ``spare_`` buffer
``port_unbuffered.tcl``                  on the global route,               ``inv_req_valid`` and              2 s
                                         ``inv_req_valid``'s loads and      ``inv_req_ready``, 2 ports
                                         ``inv_req_ready``'s driver brought
                                         to the ports past their buffers
``view_lef_pin_moved.sed``               ``rsp0_valid`` moved 180 um south  LEF pin shapes, ``rsp0_valid``     16 s
                                         in a copy of the LEF abstract      differs from the DEF
``view_liberty_pin_renamed.sed``         ``rsp0_valid`` renamed in a copy   SS Liberty pins, ``rsp0_valid``
                                         of the SS timing model             missing
the SS model as written, before its      ``ats_cpl_valid``'s setup budget   SS ``ats_cpl_valid``, setup budget
correction                               16 ps (base), 14 ps (final) over   15.9 and 13.6 ps apart (runs 22
                                         the block's                        and 27); 5.7 ps apart in run 31's
                                                                            base, with every port compared
======================================== ================================== ================================== =======

The runtime of the scan cases is for both, on the global placement netlist. On the routed netlist they took 36 s and
failed in the same way.
