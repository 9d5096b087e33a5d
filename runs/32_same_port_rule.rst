Run 32: the same-port rule, laid out again from the frozen floorplan
====================================================================

The same-port rule (design review, F5; microarchitecture, Ordering) adds 256 match registers, four bank registers and
a compare of each position's link with the selected row to the release unit. This run measured the patch that would
bring the rule into release 1.1's routed layouts, found it too large for a patch, and laid both revisions out again
from the frozen floorplan with the plain flow. All stages ran at eight threads in the repository. Figures are the
flow's own: setup at SS and hold at FF on the extracted wires after the route stage's repair round, the clock report
at SS, and the floorplan check.

Patch size
----------

``make eco-cones`` rebuilds release 1.1's sources at commit 330f59a (``make release-start``), and counts with
``flow/eco_cones.py`` what a functional patch on its netlists would copy in: every register, clock gate and macro
input that the added registers reach through logic, and the fan-in cones of those endpoints back to registers,
macros and ports in the new netlist. Register names match between the netlists; gate names do not.

======================================== ================ ================
figure                                   ``dtlb``         ``dtlb_final``
======================================== ================ ================
cells, release 1.1 and new netlist       86,668, 91,303   93,049, 97,328
registers added                          260              260
changed endpoints, all in the release    1,590            1,590
unit
cells in their fan-in cones              23,714 (26.0%)   23,039 (23.7%)
release 1.1 cells in the same cones      19,031           18,935
of them dead after a patch               9,760            9,723
======================================== ================ ================

The added registers feed each position's eligibility, so the changed endpoints are the whole release selection of both
banks: every position's state, urgent and link registers and their clock gates, the round-robin pointers, the read
rows and the payload macros' read ports. Their cones hold a quarter of each netlist, far more than a few percent, so
both revisions were laid out again from the frozen floorplan, and sign-off's ``[frozen]`` compares pins and outline
with release 1.1's floorplan instead of placement. ``make eco-cones-same`` checks the count: a netlist against itself
gives no changed endpoint, and a file that holds no netlist stops it.

Causes
------

- R1. The first form compared each link with the selected row and set a passed register in the selection cycle.
  Synthesis then missed the clock by 250 ps by its estimate (57 ps for release 1.1), on the path from the round-robin
  pointer through the selection to the compare. A second form, with a passed register beside the link, gave every
  link register a hold multiplexer (2,304 enables) and 6,944 more cells. The form kept registers the compare
  (``match``) and the selected position's order (``select_ordered``), passes in the next cycle and clears the link:
  synthesis estimates a miss of 77 ps and 4,635 more cells (+2.0% of cell area).
- East region. Laid out with release 1.1's floorplan, the final revision's placed east region read 67.0% against the
  floorplan check's 65%, since the release unit grew by 425 um2 there. The lanes' fences took the compare channels'
  whole height at 25% density, and the prefetch unit placed 553 um2 in the east region.
- A fence for the prefetch unit in the channel between the rows and the compare channels' ends (tried once) took the
  unit away from the miss file and ingress: the final's placement slack fell to -182 ps and its global routing to
  -978 ps, and the run was stopped.

Fix
---

- RTL: the kept form in ``rtl/dtlb_release.sv``; the final revision's patch applies unchanged.
- Floorplan: the lanes' fences leave the 24 um of each compare channel next to the channel between the rows free.
  Nothing is fenced there; the final's prefetch unit, and in the base release and ingress cells, take it.
- Flow: ``flow/regions.tcl`` gives the floorplan check and the unit picture one region geometry (its output on release
  1.1 is unchanged), and the scan reorder walks through hold cells (below).

Report lines
------------

::

    base    route eco: 0 pins over their slew limit on the extracted wires, worst setup slack 31.1 ps
            worst slack max 31.10, worst slack min 13.43
            clk slow skew of the registers                            30.2 ps     <= 60 ps pass
            hold buffers: 3622, 24 on 1680 macro inputs, 143 on scan inputs
            utilisation                                          46.9 %        <= 52 % pass
            east density (9396 of 16208 um2)                     58.0 %      <= 65.0 % pass
    final   route eco: 0 pins over their slew limit on the extracted wires, worst setup slack -2.3 ps
            route eco: 1994 cells added or resized
            worst slack max 23.63, worst slack min 13.85
            clk slow skew of the registers                            31.4 ps     <= 60 ps pass
            hold buffers: 5095, 60 on 1680 macro inputs, 213 on scan inputs
            utilisation                                          50.6 %        <= 52 % pass
            east density (10186 of 16208 um2)                    62.8 %      <= 65.0 % pass

Before and after
----------------

Release 1.1 is layout run 31; run 32 is this run at the commit that the runs table names.

=================================== ============= ============= ============= =============
figure                              base 31       base 32       final 31      final 32
=================================== ============= ============= ============= =============
cells, synthesised                  86,668        91,303        93,049        97,328
utilisation at the floorplan        45.2%         46.9%         49.0%         50.6%
placed west, east, channels         54.9, 58.7,   56.3, 58.0,   55.7, 64.2,   55.7, 62.8,
                                    26.4%         38.8%         25.2%         41.0%
setup after placement               +41.9 ps      +38.5 ps      +16.1 ps      +43.5 ps
setup at global routing             -1.7 ps       +13.2 ps      -30.1 ps      -9.9 ps
congested bins at global routing    95            130           300           255
setup after routing, repair round   +25.6 ps      +31.1 ps      +25.2 ps      +23.6 ps
hold after routing                  +15.2 ps      +13.4 ps      +13.5 ps      +13.9 ps
register skew at SS                 37.5 ps       30.2 ps       32.5 ps       31.4 ps
port registers off the mean, SS     17.1 ps       9.6 ps        12.1 ps       12.7 ps
hold buffers, in the column         5,138, 3,207  3,622, 2,239  5,919, 3,684  5,095, 2,464
router violations left              0             0             0             0
=================================== ============= ============= ============= =============

Hold buffers fell in both revisions, most in the bus stage 1 column, though no setting of the tree or of hold repair
changed. Why the column's hold paths need fewer buffers on these trees was not found.

Placed area by unit and region
------------------------------

``make unit-picture``, um2 of cell area by the region that holds the cell's centre, run 32:

================= ======== ======== ========= ======== ======== ========== ======== ========
unit              base     base     base      base     final    final      final    final
                  west     channels east      none     west     channels   east     none
================= ======== ======== ========= ======== ======== ========== ======== ========
miss file         2,160    --       --        4        2,161    --         --       5
ingress           --       140      467       96       --       84         578      36
release           --       180      7,590     394      --       75         7,871    132
prefetch          --       --       --        --       --       234        286      450
rest              188      166      984       153      177      176        1,095    124
================= ======== ======== ========= ======== ======== ========== ======== ========

.. figure:: ../doc/images/dtlb_place_units_run32.png

   The base revision's placed cells by unit, run 32 (``make unit-picture``).

.. figure:: ../doc/images/dtlb_final_place_units_run32.png

   The final revision's placed cells by unit, run 32 (``make unit-picture``).

Scan reorder with hold cells
----------------------------

Run 31's attempt e, with the hold cells ``HB1xp67`` to ``HB4xp67`` freed, stopped in the clock tree stage's scan
reorder. The record blamed a missing ``scan_in`` port; the cause was on the ``scan_out`` side. With the hold cells
free, the placement's setup repair sizes the stitch's ``scan_out_buffer_N`` from ``BUFx4`` to ``HB1xp67``, since the
ports have over 500 ps of slack. The reorder's walk from ``scan_out`` took only ``BUF`` cells for buffers, created a
new ``scan_out_buffer_0``, which already existed, and failed on the empty handle. The walks and the removal of dead
buffers now take ``HB`` cells too. With the hold cells barred, the clock tree stage's database is byte for byte as
before, on release 1.1's netlist and on run 32's base. With them freed, the base passes the stage and global routing:
3,207 hold buffers against 5,138 (2,079 against 3,207 in the column, 68.9% dense against 92.4%), setup -8.2 against
-1.7 ps at global routing, on release 1.1's netlist.

Failed or unchecked
-------------------

- The patch itself was not built: the count decided against it.
- The freed hold cells were not routed or signed off, and the hold buffers stay open.
- ``flow/scan_stitch.tcl`` takes only ``BUF`` cells for the buffer on a ``scan_out`` port, so the eight ``HB1xp67``
  cells that synthesis puts there keep their input and lose their output in every layout, release 1.1's too. Mending
  it changes the placement stage, and was left.
- The lanes' shorter fences were not tried apart from the release unit's growth; the base's setup after routing rose
  with them from +25.8 to +31.1 ps (the base laid out with release 1.1's fences).
