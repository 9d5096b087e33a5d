Fretsaw-DTLB integration notes
==============================

These notes give a chip integrator what the hard block ``dtlb`` needs at the top: its pins, clocks, resets, port
budgets, scan, supplies and views. The behaviour at the ports is in the Fretsaw-DTLB interface specification, and the
outline, pin order and power grid in the Fretsaw-DTLB floorplan document, section Pins and section Power grid.

Pins
----

The die is 179.28 x 233.28 um. Every signal pin touches the die's edge, and the south edge has none.

======= ====== ====== =========== ===================================================================
edge    layer  pins   width (um)  ports, in order along the edge
======= ====== ====== =========== ===================================================================
west    M4     235    0.024       ``inv_*``, ``ats_*``, port by port, south to north
west    M6     544    0.032       ``bus_in_data``, ``bus_in_ctrl``, bit order south to north, over the
                                  array rows
east    M4     350    0.024       ``rsp1_*``, ``req1_*``, ``req0_*``, ``rsp0_*``, south to north
east    M6     544    0.032       ``bus_out_data``, ``bus_out_ctrl``, each bit at the height of its input
north   M5     88     0.024       ring ports over the field, ``clk`` and ``ring_clk`` at the centre,
                                  resets, ``test_mode`` and scan beside them
======= ====== ====== =========== ===================================================================

Signal and clock routing inside the block uses M2 to M7, and the supply grid M1 to M9. The LEF abstract blocks every
layer from M1 to M9 over the whole die, so the top routes no wire across the block and reaches each pin from outside
its edge.

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks every port except the ring, which runs on ``ring_clk`` (200 MHz, asynchronous to ``clk``).
Each clock has its own tree inside the block from its north pin. The timing models carry each tree's insertion delay
(``min_clock_tree_path``, ``max_clock_tree_path``), which the top's tree is balanced against. The table gives the
rising edge's figures at the smallest input slew, 0 ps, from the timing models of layout run 35:

======================= ============= ============= =============
clock                   SS (ps)       TT (ps)       FF (ps)
======================= ============= ============= =============
``clk``, base           303 to 350    227 to 261    183 to 211
``clk``, final          314 to 383    235 to 286    189 to 232
``ring_clk``, base      56 to 62      43 to 47      35 to 38
``ring_clk``, final     60 to 66      46 to 50      37 to 40
======================= ============= ============= =============

Both resets are active low, asserted asynchronously and released through a synchronizer of their own in the block,
so they need no timing at the top beyond one ``clk`` period from the pin (the constraints bound them so and drop hold).

``rst_n`` is the main domain's reset and is shared with the link layer and the accelerator logic on ``clk``: the
block relies on ATS requests and invalidations in flight being abandoned on both sides, so the link layer must be
reset by the same ``rst_n``, never the block alone. It takes effect at the first rising edge of ``clk`` after the
assertion: the ready outputs are low from that edge and the valid outputs from the next. After the release the block
clears its array in a walk of 256 cycles; counting the first rising edge with ``rst_n`` high as edge 0, a request is
first accepted at edge 260. The ring node keeps running, and the bus pass-through is not reset.

``ring_rst_n`` resets the ring domain alone, at the first rising edge of ``ring_clk`` after the assertion. While it is
asserted ring words pass the block unchanged. Counting the first rising edge with ``ring_rst_n`` high as edge 0, the
node serves the first packet whose header follows a cycle with ``ring_in_valid`` low at edge 3 or later, so a header
is served at edge 4 at the earliest. The configuration registers return to their reset values, the main domain keeps
translating, and the counters keep counting. The Fretsaw-DTLB interface specification, section Resets, gives both
resets in full.

Port budgets
------------

The specification's budgets count from the mean clock arrival at the block's registers, so the top gives each port
this much of the cycle outside the block, with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.
Minimum delays are 0 on every port, and the ring's budgets are against ``ring_clk``, the rest against ``clk``.

=================================== =============== ================ ================
ports                               clock           input max (ps)   output max (ps)
=================================== =============== ================ ================
``req0_*``, ``req1_*``, ``rsp0_*``, ``clk``         400              400
``rsp1_*``
``ats_*``, ``inv_*``                ``clk``         500              500
``bus_in_*``                        ``clk``         500
``bus_out_*``                       ``clk``                          450
``ring_in_*``, ``ring_out_*``       ``ring_clk``    2,000            2,000
=================================== =============== ================ ================

The ready inputs (``rspN_ready``, ``ats_req_ready``, ``inv_cpl_ready``) drive register enables inside the block, and
no path runs from an input to an output (Fretsaw-DTLB interface specification, section Clocks and transfers).

Bus pass-through
----------------

``bus_out_data`` and ``bus_out_ctrl`` equal ``bus_in_data`` and ``bus_in_ctrl`` of exactly two ``clk`` cycles earlier,
in every mode but scan shift. The two stages have no reset and no enable, so the bus passes data while ``rst_n`` is
asserted too. Each output bit leaves the east edge at the height where its input enters the west edge, so the link
layer's bus crosses the block straight on M6.

Scan
----

Eight chains are stitched by placement, seven on ``clk`` and one on ``ring_clk``. The stitch leaves out the spare
flip-flops (one ``SDFHx1`` in each east, west and compare-channel cluster of spare cells), the first stage of each
two-stage crossing synchronizer (``u_config_sync``: configuration request and snapshot request; ``u_ring_node``:
configuration acknowledge, configuration loaded, main ready and snapshot acknowledge), and both stages of each reset
synchronizer, which are not scan flip-flops. Flip-flops of the routed netlist, layout run 35:

===================================== ================== ==================
flip-flops                            base               final
===================================== ================== ==================
each of chains 0 to 6, ``clk``        2,507 or 2,508     2,752 or 2,753
chain 7, ``ring_clk``                 64                 97
spare                                 36                 36
crossing synchronizers' first stages  6                  6
reset synchronizers                   4                  4
all                                   17,661             19,412
===================================== ================== ==================

In the functional mode ``scan_en`` and ``test_mode`` are held low and ``scan_in`` is ignored.

============== ===================================================================================
port           use
============== ===================================================================================
``scan_en``    shift enable
``test_mode``  test mode, bypasses the reset synchronizers
``scan_in``    chain inputs, one for each chain
``scan_out``   chain outputs
============== ===================================================================================

In shift mode the tester drives both ``clk`` and ``ring_clk`` at 100 MHz with ``scan_en``, ``test_mode``, ``rst_n``
and ``ring_rst_n`` high, and holds every functional input still. Scan data is driven on the chain's own clock and
held still around each shift edge, so the scan ports have one shift period and no hold requirement. ASAP7's scan
flip-flop has only an inverted output, so a chain may invert the data it shifts.

Supply
------

``VDD`` and ``VSS`` are block pins on M9, nine straps of each, 1.6 um wide, running north to south from 2.15 um to
231.13 um: eight pairs at a pitch of 21.6 um from the west edge, VSS 3.2 um west of VDD, and one pair over the payload
column (VSS at 165.36 um, VDD at 168.56 um). The top connects its M9 grid or bumps to every strap.

The figures below are sign-off 17's, on layout run 35, which release 1.4's run (sign-off 19) held to. They rest on the
memories' typical views and the specification's fixed memory power, and on activity from a run without cell delays,
which leaves out glitch power; they are estimates.

The power is taken at the sustained workload of the testbench, in the functional mode at TT. Leakage, 1.6 mW in each
revision, is counted in the rows below.

=================== =================== ===================
power (mW)          base                final
=================== =================== ===================
macros              79.4                79.3
clock               8.2                 7.9
sequential          12.7                13.4
combinational       13.4                14.4
all                 113.7               114.9
=================== =================== ===================

The static IR drop is taken with ideal supplies at the nine M9 pin shapes of each rail. The Fretsaw-DTLB
specification, section Targets, allows 2% of the supply on each rail; what the block's own grid does not take is the
top's share, for its grid up to the pins:

=========== ==================== ==================== ==================== ====================
rail        block, base (%)      block, final (%)     top, base (%)        top, final (%)
=========== ==================== ==================== ==================== ====================
``VDD``     1.40                 1.41                 0.60                 0.59
``VSS``     1.29                 1.36                 0.71                 0.64
=========== ==================== ==================== ==================== ====================

Views
-----

``make handoff`` builds the views from the routed layout into ``build/dtlb/handoff``; they are not committed.

==================== ============================================================== =================
file                 content                                                        corner
==================== ============================================================== =================
``dtlb.gds``         the block's layout, the final GDS                              --
``dtlb.lef``         abstract: signal pins, ``VDD`` and ``VSS``, obstruction of     --
                     M1 to M9 over the die
``dtlb.v``           routed netlist, without fill and tap cells                     --
``dtlb_func.sdc``,   the block's constraints of each mode                           --
``dtlb_shift.sdc``
``dtlb_ss.lib``      timing model, functional mode                                  SS, 0.63 V, 100 C
``dtlb_tt.lib``                                                                     TT, 0.70 V, 25 C
``dtlb_ff.lib``                                                                     FF, 0.77 V, 0 C
``dtlb_ss.spef``,    parasitics; the kit has one set of extraction rules, so the    SS, TT, FF
``_tt``, ``_ff``     three are one extraction
==================== ============================================================== =================

Each timing model is written in a session with its corner's libraries alone, from a copy of the functional SDC without
its ``set_driving_cell``, which would otherwise enter every arc, the clock's too. The memories have typical views only,
read at every corner and derated by 10%, so every figure of a path through a memory is an estimate at SS and FF. The
functional SDC takes its budgets' reference register from the sign-off's SDC helper, which it sources.

The models hold these differences from the block's own timing, which the top has to allow for:

- The setup and hold checks at the inputs carry the block's derates (5%, 10% on the memories); the clock-to-output
  arcs carry none, so the top has to derate them as it does its own cells. The output tables are indexed by the whole
  net capacitance, starting at the port's own net inside the block (its pin capacitance in the model).
- The output figures carry no credit for the clock path that the launching register shares with the budgets'
  reference register, so they are pessimistic by that credit: up to 4 ps in the base revision and 33 ps (on
  ``ats_req_va``) in the final one, with derates.
- The written models differ from the block's own timing by up to 16 ps. On layout runs 22 and 27 the writer left out
  a path through a full adder's carry-to-sum arcs, the block's worst path from ``ats_cpl_valid`` into the miss file's
  ``cpl_ready_q``, and gave this input 16 and 14 ps more than the block has at SS (base and final revision). On
  layout run 31 the SS models are pessimistic instead: ``rsp0_ready`` of the base gets 15.8 ps less than the block
  has, ``ats_cpl_valid`` of the final 8.7 ps less. ``make handoff`` therefore compares each written model with the
  block's own timing at its corner, port by port, and shifts a port's setup or hold tables, or its clock-to-output
  tables, to the block's figure wherever they differ by more than 0.5 ps either way;
  ``build/dtlb/logs/correct_model_CORNER.log`` lists each shift. On run 31 this moves 23 to 109 budgets of 20 to 88
  ports at each corner, on run 32 15 to 69 budgets of 12 to 50 ports.
- Exceptions with ``-to`` or ``-through`` (the scan outputs' bound) are left out of the models, which may be too tight
  on ``scan_out``.

``make check-views`` checks the views against each other: the pins of the LEF, each Liberty and the netlist against
the top module's ports, the LEF's pin shapes against the DEF's, and, for the worst, first and last port of each
interface and direction, each model's setup budget and hold slack against the block's own timing at its corner, within
5 ps. The block's timing is read as the model carries it: with derates for the inputs, without for the outputs, and
without the shared clock path's credit. ``make check-views-bad`` passes only if the check fails on a LEF with
``rsp0_valid`` moved, on an SS model with it renamed, and on the SS model as written, on ``ats_cpl_valid``.

=========================== ========================================================================================
layout                      result
=========================== ========================================================================================
run 22, base                fails on ``ats_cpl_valid``'s setup budget alone (model 593.6 ps, block 577.7 ps); over
                            every budgeted port (``--every-port``, 3,478 figures) the rest lie within 3.6 ps
run 23, final revision      fails on ``ats_cpl_valid`` (model 600.1 ps, block 591.9 ps) and ``ats_req_ready`` (549.9
                            ps, 559.6 ps), the same over every budgeted port; every pin item passes
run 27, final revision      fails on ``ats_cpl_valid`` alone (model 629.6 ps, block 616.0 ps), in sign-off 06's
                            ``make signoff``; every pin item passes
run 22, corrected models    every item passes at SS, TT and FF, and so do all 10,441 items over every budgeted port
run 27, corrected models    the same
run 31, base                fails on ``rsp0_ready``'s setup budget alone (model 456.5 ps, block 472.3 ps)
run 31, final revision      fails on ``ats_cpl_valid``'s setup budget alone (model 581.9 ps, block 590.6 ps)
run 31, corrected models    every item passes at SS, TT and FF in both revisions, over every budgeted port too
run 32, corrected models    every item passes at SS, TT and FF in both revisions (``make check-views``; not run over
                            every budgeted port)
=========================== ========================================================================================

Revisions
---------

Two revisions share the outline, the pins and these notes: the base ``dtlb`` and the final ``dtlb_final``, which adds
sequential prefetch (Fretsaw-DTLB interface specification, section Prefetch (final revision)). Both views name the cell
``dtlb``, so a top takes one revision's folder: ``build/dtlb/handoff`` for the base, and
``build/dtlb_final/build/dtlb/handoff`` from ``make -C build/dtlb_final/tree handoff`` for the final revision.

With PREFETCH_ENABLE at its reset value 0 the final revision behaves at every port as the base, except that ID reads
revision 2 and three more ring registers are mapped, so a top's floorplan and netlist take either. Prefetch saves about
28 cycles a page on the testbench's sequential stream but sends ATS requests that no request has asked for yet, which
adds load on the host's IOMMU. Until that load is approved, integrate the base revision, or the final one with prefetch
left disabled.
