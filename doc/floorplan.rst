Fretsaw-DTLB floorplan
======================

The floorplan follows the data flow. Link-side traffic enters on the west edge, the read-data bus crosses the block
west to east, and accelerator requests and responses use the east edge. The eight array ways stand in two rows of
four in the middle, bank 0 north and bank 1 south, and each bank's lane logic sits in the two compare channels that
its ways' pins face. The miss file, the ATS interface and the invalidation engine fill the west region. Ingress, the
release positions and the four payload macros fill the east region. The ring node has the strip along the north
edge. The scripts are in ``flow/``, and ``make synth floorplan place cts global-route route gds`` builds each stage
from the saved database of the one before. Each layout stage ends with the same timing report
(``report_stage_timing`` in ``flow/report_timing.tcl``): worst slack and TNS, the worst ends and the worst path, the
worst setup slack of each port class, and the pins over a slew, load or fan-out limit.

Outline
-------

The outline was fixed at RTL freeze from the scan-inserted base netlist, as the Fretsaw-DTLB specification derives it
in section Area and outline.

=========================================== =======================
item                                        value
=========================================== =======================
standard cells and taps, scan inserted      13,231 um2
macros                                      12,359 um2
site, row                                   0.054 um, 0.27 um
grid of the outline                         2.16 um
core                                        174.96 x 228.96 um
core area                                   40,059 um2
utilisation                                 47.8%
die, one grid step of margin                179.28 x 233.28 um
=========================================== =======================

The grid of 2.16 um is 40 sites, 8 rows and 45 M4 tracks, so macro pins on M4 fall on tracks when a macro stands on
it vertically. The core width and height are one setting (``FLOORPLAN_CORE``), from which the field, the payload
column, the pins and the regions are placed.

Macros and regions
------------------

Each row holds two pairs of ways. A pair's pin edges face a compare channel of 12 um, and the backs of the two pairs
abut. The field is 4 x 16.72 + 2 x 12 = 90.88 um wide and stands 17.28 um from the core's west edge, which leaves
66.8 um for the east region. The south row stands on the core's bottom edge, the north row 15.36 um above it, and a
strip of 45.6 um lies above the north row. Ways 0 and 2 are mirrored (MY) and ways 1 and 3 are not (R0). The payload
macros stand in a column 6 um inside the east edge, bank 0 beside the north row and bank 1 beside the south row, in
R0 so that their pins face the release logic. Every macro is fixed, and rows stop 1 um from it.

The regions are sized from the measured area of their units at 65%. The release unit alone takes 8,182 um2, so the
east units (9,132 um2 with ingress and bus stage 2) need the east column and most of the strip, and the west units
(2,565 um2) the west column and the strip's west part. The strip splits between them at the west edge of way 1.

================= ======================================= ============================== ============
region            contents                                size (um)                      units (um2)
================= ======================================= ============================== ============
west              miss file, ATS, invalidation, bus       17.3 x 229, and 29 x 42 of     2,565
                  stage 1 at its east side                the strip
compare channels  lane of the row's bank                  4 x 10 x 84, the lane in 60    682
middle channel    fill and address wires, counters        91 x 15
north             ring node, under its pins               91 x 2.7                       63
east              ingress, release, payload macros, bus   66.8 x 229, and 62 x 42 of     9,132
                  stage 2 at its west side                the strip
================= ======================================= ============================== ============

Each region is to stay at or under 65% density before timing repair. The placer closes a fenced region to every cell
outside its group, clock and repair buffers included. The two bus columns (3.5 um wide, 544 registers each with the
inverters they alone drive), the lanes (their compare channels), the ring node and the west units are fenced. The
west units are fenced because the placer otherwise drew a third of the miss file into the field towards the lanes.
The east units follow their pins and macros, and the floorplan check holds every unit to its region. On the frozen
outline, after placement and repair, the west region was 55.0% dense with 99.8% of its units inside, and the east
region 64.7% with 96.1% (commit 7328a7f). The reset registers, port registers and range copies took the east region
to 65.8%, while the ring node's strip, then 10.8 um tall, stood 7% dense. The strip is now 2.7 um tall, and the 8.1 um
freed joins the halves of the strip below it: after placement the west region was 52.3% dense, the east region 63.7%
and the ring node's strip 27.7% (layout run 22).

The lanes' fences leave free the 24 um of each compare channel next to the middle channel, which the lanes did not
fill (25% dense), and nothing is fenced there. The final revision's prefetch unit is not fenced and lands between the
lanes and ingress: in the middle channel, in those channel ends, in the strip and along the east column's west edge. With the strip split at the field's middle, it left the final's east
region 72.5% dense and the west 52.3% (layout run 27). With the split at the west edge of way 1, 16.72 um further
west, and thin cells in synthesis, the final's placed regions read 55.7% west and 64.2% east, and the base's 54.9%
and 58.7% (layout run 31). The release unit hardly grows in the final revision: it places 8,275 um2 of cells in the
base (run 22) and 8,301 um2 in the final (run 27). But the base places 232 um2 of them in the middle channel, which
the final's prefetch unit takes, so in the final they stand in the east region. With the same-port rule the release
unit grew by 425 um2, and on release 1.1's floorplan the final's east region read 67.0%. With the channel ends free
the prefetch unit moves 234 um2 into them, and the placed regions read 55.7% west, 62.8% east and 41.0% in the
compare channels in the final, 56.3%, 58.0% and 38.8% in the base (layout run 32). A fence for the prefetch unit in
the middle channel and the channel ends took it from the miss file and ingress, and the final missed setup by 978 ps
at global routing. ``make unit-picture`` draws the placed cells by unit over the regions and tables each unit's placed
area by region; layout runs 31 and 32 give the tables.

Spare cells
-----------

Each layout carries 37 clusters of spare cells, so that a change after routing can use cells already in place.
``flow/spare_cells.tcl`` makes them after global placement and before the scan stitch, in the placement stage and in
its copy for the checks (``flow/global_place.tcl``), so that the final revision has them too. The names start with
``spare_`` and give region, cluster and cell (``spare_east_3_nand2_0``, the cluster's tie ``spare_east_3_tie``).

================ ============================================================ ======== ===== ==========
region           cells of a cluster                                           clusters cells area (um2)
================ ============================================================ ======== ===== ==========
east             2 ``NAND2xp5``, 2 ``NOR2x1``, ``AOI22xp5``, ``OAI22xp5``,     24       264   28.0
                 ``XNOR2xp5``, ``INVx2``, ``BUFx4``, ``SDFHx1``, ``TIELOx1``
west             the same                                                     8        88    9.3
compare channels the same                                                     4        44    4.7
north            ``NAND2xp5``, ``NOR2x1``, ``INVx2``, ``TIELOx1``              1        4     0.2
all                                                                           37       400   42.2
================ ============================================================ ======== ===== ==========

Each cluster stands by the logic that it serves: the east clusters by the release and ingress units, the west ones
by the miss file and the north one by the ring node. The script splits a region's cells of those units into as many
parts of equal area as the region has clusters, halving across the longer side, and puts each cluster in the least
dense bin of 2.16 um within 10 um of its part's centre, inside the fence that holds most of the part, which the
cluster joins (the west units' fence for the west clusters, the ring node's for the north one). The channel clusters
stand one in the free end of each compare channel, beside the middle channel, where the final revision's prefetch
unit also lands. The bins are read from the placement as it stands, so each revision's clusters follow its own
logic. The spare cells are then legalised alone, every other cell held where global placement left it.

Each cluster's ``TIELOx1`` ties every spare input low and the outputs stay open, so that a used cell needs only its
signal wires changed. The gates, the ties and the tie nets take ``dont_touch``, so that repair neither sizes,
buffers nor removes them; the repairs report each tie as a constant output with too many pins, which they leave as
it is. The repairs may not use the thin ``xp5`` kinds, but the script makes the spare instances itself. The spare
flip-flops do not take ``dont_touch``, since a ``dont_touch`` flip-flop stops the tree builder. They stay free, with
D, SI and SE on the tie and the clock pin on ``clk``, so the tree builder reaches them as it reaches every register,
and the scan stitch and the scan reorder leave them out of the chains. A metal-only change then uses spare cells and
fill alone, and sign-off's ``[frozen]`` keeps ``base_layers``.

Their cost was measured apart from the hold work: trial builds of layout run 32's netlists and floorplans with the
spare cells alone (the script of release 1.3 on the flow of release 1.2, at 4 threads), through routing and the
routing stage's repair round. Setup is at SS and hold at FF on the flow's own extraction, and power at TT with the
timer's default activity, since the flow sets none.

===================================== ============ ============ ============ ============
figure                                base, run 32 base, spares final,       final,
                                                                run 32       spares
===================================== ============ ============ ============ ============
placed utilisation                    51.3%        51.4%        54.7%        54.9%
setup WNS after routing               +31.1 ps     +25.4 ps     +23.6 ps     +25.4 ps
cells changed by the repair round     0            8            1,994        27
hold WNS after routing                +13.4 ps     +14.2 ps     +13.9 ps     +14.1 ps
clk registers                         17,678       17,714       19,396       19,432
clk register skew at SS               30.2 ps      29.2 ps      31.4 ps      38.1 ps
power at TT                           138.9 mW     140.4 mW     152.4 mW     149.9 mW
leakage at TT                         1.595 mW     1.596 mW     1.597 mW     1.596 mW
spare cells' power at TT                           43.8 uW                   44.0 uW
spare cells' leakage at TT                         39.7 nW                   39.7 nW
===================================== ============ ============ ============ ============

The spare cells' power is the clock pins of the 36 flip-flops, 1.2 uW each; the gates and ties only leak. The other
differences from run 32 come from the placement and repairs around the spare cells, not from the cells themselves.
The plan first gave 336 cells and about 100 um2, which its own cluster list does not add up to; the list stands.

The spare cells pass every check. The equivalence proof counts the 36 spare flip-flops as registers that nothing
reads. The scan check takes a spare flip-flop as unstitched only with D, SI and SE on its cluster's tie, and the
unloaded-cell check leaves ``spare_*`` cells out. The four-state check simulates the RTL, which has no spare cells.
The global placement check keeps them with the macros and taps, since the database will not destroy a ``dont_touch``
cell, and finds them legal.

Pins
----

======= ====== ========================================================= =====================================
edge    layer  ports                                                     order
======= ====== ========================================================= =====================================
west    M6     ``bus_in_data``, ``bus_in_ctrl``                          bit order, south to north, over the
                                                                         array rows
west    M4     ``inv_*``, ``ats_*``                                      port by port, south to north
east    M6     ``bus_out_data``, ``bus_out_ctrl``                        each bit at the height of its input
east    M4     ``rsp1_*``, ``req1_*``, ``req0_*``, ``rsp0_*``            south to north, bank 1 response
                                                                         south
north   M5     ring ports over the field, ``clk`` and ``ring_clk`` at    west to east
               the centre, resets, ``test_mode`` and scan beside them
======= ====== ========================================================= =====================================

The bus therefore runs straight across on M6 from the B1 column to the B2 column.

Port registers
--------------

``flow/port_registers.tcl`` finds the registers of each output interface by their connections: those that drive an
output port through buffers and inverters alone. Before global placement each stands 1 um inside the core beside its
pin and is held there, so that the placer draws its logic to it; it is freed for legalization and repair. A register
whose fence does not reach its pin stays to its fence. They take ``SDFHx4``, whose clock-to-output at SS is the
shortest of the four drives from 3 fF up; a port loads 5 fF and its wire.

=============================== ========= ==============================================================
registers                       count     placed
=============================== ========= ==============================================================
``ats_req_*``, ``inv_cpl_*``    88        beside their pins on the west edge, in the west units' fence
``rsp0_*``, ``rsp1_*``          140       beside their pins on the east edge
``ring_out_*``                  33        beside their pins under the north edge, in the ring node's fence
``bus_out_*``                   544       in the bus stage 2 column, which does not reach the pins
=============================== ========= ==============================================================

The ready outputs come from logic and have no register. The inputs' first registers are left to the placer: held
beside their pins as well, the request ports' skid registers took more hold buffers on their pin paths, which also
limit setup, and missed setup by 33 ps after routing (layout run 20).

Power grid
----------

========== ============ ============ ===================================================
layer      width (um)   pitch (um)   use
========== ============ ============ ===================================================
M1, M2     0.018        0.54         rails
M5         0.12         5.4          straps over logic
M6         0.288        5.4          straps over logic and over the payload macros
M5         0.12         2.7          straps over the array ways, across their M4 supply pins
M5         0.12         1.35         straps over the payload macros, across their M4 supply pins
M6         0.16         5.4          straps over the array ways, narrowed for the bus
M7         0.544        10.8         mesh
M8, M9     1.6          21.6         mesh, supply pins of the block on M9
M9         1.6          one pair     supply pins over the payload column, VSS on its M7 VSS strap
========== ============ ============ ===================================================

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, since the default arrays break
the V6 and V8 spacing rules. Signal and clock routing uses M2 to M7, M1 holding the cells' pins and rails.

Sign-off's ir check feeds each rail at its M9 pins with the power of the sustained workload, and the specification
allows 2% of the 0.7 V supply on each. On layout run 13 the drop reached 2.33% on VDD and 2.68% on VSS, both at
payload macros, for two causes. The M9 pitch of 21.6 um ends its last pair 15 um inside the east edge, so the payload
column and the logic east of it drew their current along M8 from the west, and those cells dropped further than any
others. Each payload macro draws 5.5 mW, which the solver takes at the macro's centre, through the one M7 pair over
it, short M6 straps, two-cut vias and three M5 straps a rail onto its M4 pins, so the macros read 4 to 5 mV below the
logic beside them. A ninth M9 pair over the payload column, its VSS strap on the macros' M7 VSS strap and its VDD
strap just east of it, and M5 straps at half the pitch over the payload macros mend both. M8 and M9 carry no signals,
and the added M5 straps take 0.5% of the M5 capacity at global routing.

Layout run 21 took run 13's netlist from the floorplan to GDS with this grid, and sign-off's power, ir and
routing checks judged it.

============================================ ============================== ==============================
figure                                       run 13                         run 21
============================================ ============================== ==============================
power, sustained workload at TT              110.8 mW                       111.0 mW
VDD drop, worst                              2.33% (16.3 mV)                1.40% (9.8 mV)
VSS drop, worst                              2.68% (18.8 mV)                1.29% (9.0 mV)
worst drop at a cell, VDD and VSS            11.6 and 14.8 mV, east of the  7.1 and 6.8 mV, at bus stage 1
                                             payload column                 in the south-west
M5 capacity at global routing                1,362,872                      1,355,744
global-route overflow                        0                              0
router violations                            0                              0
============================================ ============================== ==============================

The worst VDD point is the bank 0 payload macro ``u_payload_b0_h1`` and the worst VSS point the bank 1 macro
``u_payload_b1_h0`` in both runs. Sign-off's routing check found no marker, open or short on run 21, and the
fullest M6 cut over the array rows stood at 73% south and 64% north after global routing (74% and 64% in run 13).
With the pair 2 um inside the east edge instead, beyond the payload column, run 21's wires read 1.70% on VDD and
1.75% on VSS, and run 13's wires with that pair alone, without the M5 straps, 1.88% and 1.89%.

.. figure:: images/dtlb_ir_drop_run13.png

   Static drop of layout run 13 at the sustained workload, VDD left and VSS right, the worst pin in each bin of
   2.16 um (black none, green 1.3%, red 2%, white 2.5% and over; grey no pin; each macro a square at its centre),
   written by ``flow/drop_map.py`` from sign-off's ir reports.

.. figure:: images/dtlb_ir_drop_run21.png

   The same for layout run 21.

Scan
----

Synthesis maps flip-flops only to ``DFFHQNx1`` to ``x3``. After the floorplan each becomes its scan twin ``SDFHx1``
to ``x3`` in place, with its scan enable on ``scan_en``. Until the chains are stitched after placement, a scan input
reads the flip-flop's own output, which loads it as a chain will. The reset synchronizers keep their asynchronous
flip-flops.

After global placement ``flow/scan_stitch.tcl`` stitches eight chains by location. A flip-flop's domain is the clock
port that its clock pin traces back to, through clock gates and buffers. The clk flip-flops fall into seven strips
of equal count from west to east, chains 0 to 6, and the ring_clk flip-flops form chain 7, so no chain crosses a
domain. In a strip the chain runs south through the west half and north through the east half, in bands of eight
rows, so that both ends lie north near the scan pins. ``scan_in[i]`` enters chain i through a buffer beside its pin,
and the last flip-flop drives ``scan_out[i]`` through the buffer that held it low, an ``HB1xp67`` hold cell from
synthesis. Up to release 1.2 the stitch took only ``BUF`` cells for that buffer, so the eight hold cells stayed in
every layout with nothing on their outputs. Buffers and inverters that the timing-driven placement's repair left
feeding only a flip-flop's own scan input drive nothing once the chains stand, and the stitch removes them (85 on the
base). The first stages of the six synchronizers stay out of the chains and keep their own output on the scan input,
so no chain ends on one. The spare flip-flops stay out too, their scan inputs tied low (section Spare cells).
``SDFH`` has only QN, so every flip-flop passes its bit on inverted. ``build/dtlb/place/scan_chains.txt`` lists
chain, order, instance, domain and inversion for the shift simulation.

Once the clock tree stands, ``flow/scan_reorder.tcl`` orders the chains again. It walks each clock's tree depth
first from its port and, from where the walk stands, takes the nearest of a net's own flip-flops and of the branches
below it, so that neighbours in a chain share a leaf buffer or clock gate and a step to another leaf goes to a
near one. The clk order is cut into seven chains of equal count and ring_clk stays chain 7, with the same scan ports
and the same synchronizer stages and spare flip-flops left out. Buffers that fed only the old links go. Each scan output's buffer is
moved to the chain's new last flip-flop only over nets that lead to the port alone; where repair has shared a buffer
between the old last flip-flop's functional loads and the scan output, the port gets a buffer of its own. The stage
traces the source of every other input pin through buffers before and after, and fails if any changed. On the frozen netlist 2,207 of
16,880 links step between two clock nets, and the scan inputs, which took 4,176 hold buffers with the chains by
location, take 74; the scan wiring grows from 28 to 49 mm. ``build/dtlb/cts/scan_chains.txt`` lists the chains of
the routed netlist.

``scan_en`` reaches about 17,800 scan and clock-gate enables through a buffer tree that the timing-driven global
placement builds (about 800 buffers, at most 59 loads a net). The stitch script reports that tree, and builds one of
its own, 24 loads a buffer, where the enable still drives more.

Clock tree
----------

``flow/cts.tcl`` builds the clk and ring_clk trees from their pins at the north centre, of low-threshold ``BUFx12``,
with clock wires estimated on M5 (19 ohm/um, where the platform's clock estimate is 51). The tools' settings build
it without looking at the data paths, with its skew bounded to 30 ps and its leaves aimed at 40 ps of slew, and
its sink clusters are at most 20 um wide. The placer closes the fenced regions (lanes, bus columns, west units,
ring node) to clock buffers, which then land tens of microns from their registers, so the fences come off while
the tree is built and return with the tree's buffers and clock gates that stand inside them. The builder moves each
clock gate to the middle of its registers, over a macro where they lie on both sides of one, so the gates and buffers
are legalized right after the tree is built: left to the stage's end, a prefetch stream's gate was carried out of a
lane's fence, up to 125 um, and its registers came 75 ps after the mean at SS (layout run 31).

The macros' clock pins leave clk while the tree is built, so that the builder makes no macro tree of its own.
Since each loads 25 fF, as much as forty registers, each then gets a ``BUFx12`` 2 um outside its pin edge, fed from
the tree net within 40 um whose arrival, with that buffer and its wires, comes nearest to the registers' mean at
the slow corner. The plan allows the macro clocks to be taken about 30 ps early to spare hold buffers on the macro
inputs, but the trial netlist needs only a few there, and 25 ps of lag at the payload macros, whose write data is a
late path, gained nothing after routing, so every macro sits at the mean. Port registers of clk that lie over 20 ps
from the mean move, up to 16 at a time, onto a buffer of their own fed from their own branch of the tree.

The constraints are then read again with ``clock_tree_built`` set, so that the port budgets count from the built
tree's mean arrival. Setup is repaired at SS and hold at FF. ``scan_en`` stays free during the repairs, unlike in
the functional mode, so that the chains' shift paths get hold repair as well. Before the hold repair the stage saves
its database as ``dtlb_before_hold.odb``, which ``make report-hold`` reads.

Hold repair
-----------

Most hold buffers serve ports: 91% of the base's and 75% of the final revision's in layout run 32. A port's input and output delays count from the reference register nearest the
mean clock arrival, and the timer gives a port's launch no common-path credit, so the reference register's and the
port register's clock branches carry their 5% derates whole, about 10 ps each at FF. With sign-off's 8 ps of hold
uncertainty, a bit whose port stands beside its register lacks about 30 ps. Layout run 33 takes the paths apart.

The hold repairs take the hold cells ``HB1xp67`` to ``HB4xp67``, 12 to 35 ps each at FF, which no other repair may
use; one gives the delay of two or three of the smallest buffers, in less area. The clock tree and global routing
stages repair hold to a margin of 5 ps on estimated wires. Sign-off's uncertainty and derates are in the flow's own
timing, so the margin covers only what the estimate misses: in layout run 32 the worst hold end lost 1.8 ps from
global routing to the routed extraction, and the flow's routed slack stood 1.4 ps above sign-off's (sign-off 11).

The repairs overshoot all the same, since their buffers land beside full rows and their wires run long; after run 32's
routing the repaired ends kept 20 to 48 ps. ``flow/hold_trim.tcl`` therefore reads the routed layout with its extraction
and takes each chain of hold buffers apart from its last buffer back, removing buffers while every end in the chain's
fan-out keeps 8 ps at FF without them. Each end has one budget, its slack less the margin, and every chain in its fan-in
spends from it, so that a path through several chains with logic between them keeps the margin; a buffer counts its own
delay and its output wire's, since the joined net runs straight. The joined nets are routed again with the route stage's
pin blockages, and the trim stops where a net is left without wires. A chain that a port feeds, or that drives a port,
keeps its head: global routing buffers no port whose loads or driver are hold cells, so without it the trim could leave
a port meeting logic (sign-off 16, layout run 35). Of the margin, 1.4 ps is the difference from sign-off measured when
the margin was set (an input port's end differed by 6.5 ps in layout run 35, see sign-off 19's record); the rest covers
the joined nets' new wires and the first estimate's error, which without the budget per end reached 13.6 ps in a trial
of the final revision (two chains on one path). The route stage's repair round then mends any end under zero, and any
setup or slew that the trim spoiled.

``make report-clocks`` reads one stage's database (``CLOCK_STAGE``, the clock tree by default) and gives for each
clock and corner the registers' insertion delay and skew, how far the registers at the ports lie from the mean
arrival, each macro clock against that mean, and the hold buffers, with those on macro and scan inputs apart. It
fails where the registers spread over 60 ps, a port register lies over 30 ps from the mean, or over the plan's
4,000 hold buffers stand on macro inputs. It also counts the hold buffers inside each fence, with the fence's
density. ``make report-clocks-bad`` sets a skew limit of 5 ps and passes only if the
report fails.

Routing
-------

``flow/global_route.tcl`` routes M2 to M7 globally without holding tracks back, repairs slew and load with a fifth of
each limit in hand for the detailed router's detours, then setup and hold on the global routes, and after the last
repair puts a buffer at each switching port that still meets logic. This stage and each later one stop before they
write where a port meets logic unbuffered (Fretsaw-DTLB project checks, section Unbuffered ports). It writes the
congestion of its guides, routing demand over the free tracks of M2 to M7 in bins of 4.32 um with the macros and
straps taken off, and counts the M6 tracks that cross each array row. Where tracks overflow it stops without a
database, so detailed routing starts only from a global route without overflow.

``flow/route.tcl`` routes in detail, and calls the router a second time where the first call leaves violations. It
checks antennas (the technology has no antenna rules, so the check only counts), fills the rows and writes the final
database, DEF and netlist, without fill and tap cells, to ``build/dtlb/final``. The macros' signal pins stand
within 0.024 um of their own M4 supply stripes, so while the router runs a V4 blockage over each pin edge makes it
enter the pins along M4 from outside; the hold trim and the repair round route with the same blockages. After the
hold trim, ``flow/route_eco.tcl`` reads the routed database with its extracted wires and, only where a pin is over
its slew limit, an end has under 20 ps of setup slack or any hold slack under zero, repairs slew and load
with a tenth in hand and setup to 25 ps, legalises only the cells that it added or resized, and routes the touched
nets again; otherwise it writes nothing. The margin keeps the setup slack that release 1.0 signed off: in layout run
31 the round resized 3 cells of the base (+11.7 to +25.6 ps) and added or resized 47 of the final revision (-31.0 to
+25.2 ps). ``make gds`` streams the DEF through KLayout with the platform's layer map and
the cells' GDS, the cells kept as instances and the macros, which ship no layout, as empty cells of their own name.
``make route-pictures`` draws the routed layout with the supply nets hidden, and the congestion map.

Floorplan check
---------------

``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the floorplan database for the utilisation, as the
specification defines it, and on the placed database for the rest: macro count, orientation, rows and pin faces, the
1 um keep-outs, pin sides and bus bit order, the top routing layer, scan flip-flops, and the density of each region
with the share of its units' cell area inside it. The placed half runs even where the floorplan half misses. ``make
check-floorplan-bad`` turns one way to R180
(``tests/cases/floorplan_macro_r180.tcl``) and passes only if the check then fails, which it does on orientation,
row grid, row, pin face and keep-out.

Continuous integration
----------------------

``.ci/run`` runs eight make targets in a fresh clone and fails if any of them fails; the three function targets run
side by side.

===================== ==============================================================================================
target                what it checks
===================== ==============================================================================================
``ci-install``        installs the Debian packages that CI uses and the machine lacks, and nothing when all are there
``ci-function``       sign-off's lock, design, bench, coverage and mutants checks
``ci-final-function`` the same on the final revision, its patch applied (``make final-tree``)
``ci-bench-other``    the bench runs outside the sign-off list, compiled without optimisation: ``way_choice`` and
                      ``protocol`` in both revisions, and ``prefetch``, ``prefetch_invalidate``, ``prefetch_reset``,
                      ``prefetch_workload`` and ``prefetch_random`` at seeds 1 and 2 in the final; an unknown run,
                      ``no_such_run``, must fail
``ci-place``          synthesis, floorplan with scan swap, global placement with the scan stitch
                      (``flow/global_place.tcl``), the global placement check in both modes, and its four bad inputs,
                      and ``check-unloaded-bad``
``ci-equivalence``    the netlist after global placement equals the RTL, with ``scan_en`` and ``test_mode`` at 0 and
                      the scan outputs left out
``ci-early``          sign-off's early run on the DEF after global placement
``ci-floorplan``      ``check-floorplan`` and ``check-floorplan-bad``
===================== ==============================================================================================

A sign-off step fails on a FAIL or ERROR verdict, and on a log that ends without a verdict.

The global placement check (``flow/check_global_place.tcl``) reads one mode's SDC and fails on any warning while
reading it, which is how the timer reports an object that matches nothing, on an unconstrained endpoint or unclocked
register (``check_setup``), on a supply pin off its net or a supply grid in pieces, and on a macro that is not fixed,
is turned by 90 degrees, lies outside the core or fails ``check_placement``. The standard cells are not legalized
yet, so ``check_placement`` sees only the macros, the taps and the spare cells, which are legalised when they are
made. Each check has a bad input in ``tests/cases/``, and its target passes only if the check fails on that input.

========================================= ============================================ =============================
target                                    bad input                                    item that fails
========================================= ============================================ =============================
``ci-place-bad-unmatched-constraint``     ``constraint_unmatched_port.sdc``            warnings reading the SDC
``ci-place-bad-unconstrained-endpoint``   ``constraint_unconstrained_output.sdc``      unconstrained endpoints
``ci-place-bad-turned-macro``             ``macro_rotated_r90.tcl``                    macros legal, not turned
``ci-place-bad-unconnected-supply``       ``supply_pin_unconnected.tcl``               supply pins off their net
``ci-equivalence-bad``                    ``netlist_gate_swapped.sed``                 not equivalent
========================================= ============================================ =============================

A failing proof takes over three minutes (215 s on the stitched netlist), so ``.ci/run`` leaves ``ci-equivalence-bad`` out.

The first runs found these faults, which the constraints and the global placement stage now mend.

================================================ ============================================ ==========================
finding                                          cause                                        fix
================================================ ============================================ ==========================
930 inputs and 809 outputs without a delay in    the shift SDC left the functional ports      inputs held by case
shift (early run, constrained)                   untimed                                      analysis, outputs bounded
                                                                                              by one shift period
8 exceptions on the scan ports match no path     chains not yet stitched                      the stage stitches them
(early run, exceptions)                                                                       after global placement
8 unconstrained endpoints, the first scan input  the scan inputs had a bound but no clock     scan inputs launch on
of each chain (global placement check)                                                        their chain's clock
16 supply pins off their nets (global placement  the stitch's new buffers                     ``global_connect`` after
check)                                                                                        the stitch
================================================ ============================================ ==========================

Bounding the functional inputs in shift by exceptions instead of case analysis also passed, but the early run then
traces each excepted input alone and took 23 minutes instead of 7.

A run of ``.ci/run`` at commit 27c2d1e, in a fresh clone with an empty home folder on a machine of 15 cores with
nothing else running, passed in 567 s, against CI's 20 minutes. A run at commit 7fc485b, beside a whole sign-off of
both revisions, passed in 1,410 s, the function step taking 773 s. A run at commit fc86da1, with nothing else
running, passed in 1,186 s, just within the 20 minutes: function 727 s, flow to global placement 79 s, equivalence
61 s, early sign-off 266 s, floorplan check 53 s.

======================================================== ========== ==============================================
step                                                     time (s)   result
======================================================== ========== ==============================================
install                                                  0          pass, nothing missing
function, both revisions, and the bench runs outside     354        pass: the base's checks in 274 s, the final's
sign-off                                                            in 352 s, every other run, and
                                                                    ``no_such_run`` failed
flow to global placement                                 39         pass, and each bad input fails its check
equivalence                                              30         pass
early sign-off                                           114        pass (PARTIAL): lock, placement, exceptions,
                                                                    constrained and sdc
floorplan check                                          30         pass, and the bad floorplan fails
======================================================== ========== ==============================================

The mutants checks take most of the function step.

Trial netlist
-------------

The first synthesis of the RTL (commit 0d3676e with a change of the release unit then in progress) was placed with
the flow at commit 3e54c93. Its standard cells take half again the area table of the plan, so on the planned core it leaves too
few rows outside the fences and global placement stops. It was therefore placed on a core sized for 48% from its own
area, 174.528 x 226.8 um (``FLOORPLAN_CORE``), with the same field, pins and grid. Timing is at SS with ideal clocks
and placement parasitics, after repair.

============================================ ===================
figure                                       value
============================================ ===================
cells after synthesis                        76,971
registers                                    17,142
standard cells and taps, scan inserted       13,104 um2
utilisation on the 153 x 199 core            72.5%
utilisation on the trial core                48.1%
placed WNS, func, SS                         -272 ps
placed TNS, func, SS                         -39.8 ns
miss-file loop, lanes to miss file           +201 ps
miss file to miss file                       -179 ps
global-route overflow after placement        0 (M6 39% used)
synthesis, floorplan, placement              53 s, 5 s, 57 s
peak memory (placement)                      1.1 GB
============================================ ===================

The worst path runs from ``rsp1_ready`` (400 ps budget) to the release unit's ``r2_link`` registers, and the worst
miss-file path from its skid head to the entry stale bits. On the trial core the west region is 61% dense with 93% of
its units inside. The east units (ingress and release) take 7,958 um2 against the 3,700 planned, and only 62% of them
lie in the east region, so the check fails there, and on the ring node, which does not stay in the north strip.
Depth 48 of the miss file, the shift mode, the clock tree and hold were not run at that stage.

.. figure:: images/dtlb_place.png

   The trial netlist placed on the trial core, written by ``make pictures``.

.. figure:: images/dtlb_place_density.png

   Standard-cell density of the same placement in bins of 4.32 um (black empty, green 45%, red 65%, white 80% and
   over), written by ``make pictures``.

Routed netlist at the freeze
----------------------------

The netlist of the frozen RTL (depth 24, commit e81ca7c) went from synthesis to GDS on the frozen outline, run 13 of
the layout runs: the flow of commit 52a4106 to the clock tree and of 8876239 from global routing on. Setup is at SS
and hold at FF, sign-off's where named, else the flow's own extraction.

============================================ ====================================
figure                                       value
============================================ ====================================
cells after synthesis, registers             80,638, 16,898
scan chains                                  7 of 2,403 or 2,404 (clk), 1 of 63 (ring_clk)
clk insertion delay at SS, at FF             341 to 375 ps, 197 to 232 ps
clk register skew at SS, at FF               33 ps, 34 ps
port registers from the mean, SS and FF      22 ps, 22 ps
largest register clock slew at TT            22 ps
macro clocks from the registers' mean, SS    -27 to +17 ps
ring_clk insertion delay, skew at SS         74 ps, 0.6 ps
hold buffers, on macro inputs, on scan       7,815, 4, 4,176
inputs
port buffers added at global routing         68
global-route overflow                        0
M6 across the array rows (average, fullest   47%, 74% south; 47%, 64% north
cut, of at least 1,152 free tracks)
router violations                            0
sign-off setup WNS, TNS, func SS             -72 ps, -1.46 ns (62 ends)
sign-off hold, electrical, clocks            met in both modes at every corner, passed, passed
sign-off clock latency, skew, port skew, SS  331 ps, 44 ps, 21 ps
standard cells, taps and macros              27,912 um2 (70% of the core)
global route, route, GDS                     87 s, 1,005 s, 83 s, 3.3 GB at most (routing)
============================================ ====================================

The M6 crossing over the array rows fits (review finding R9): the bus and the lanes' wires take at most 74% of the
free M6 tracks at any cut over the south row, at its west end. The fullest place is where the fenced west units meet
the channel between the rows, about 1.5 times what detailed routing can fill there, and the router needs 16 minutes
to close it. The setup miss is on paths from ``inv_req_valid`` into the invalidation engine's registers in the
fenced west region.

.. figure:: images/dtlb_route.png

   The routed netlist with the supply nets and fill hidden, written by ``make route-pictures``.

.. figure:: images/dtlb_route_congestion.png

   Routing demand over the free tracks of M2 to M7 after global routing, in bins of 4.32 um (black empty, green
   69%, red full, white 123% and over), written by ``make route-pictures``.
