Run 31: thin cells, the strip split at way 1, clock gates legalized with the tree
=================================================================================

Release 1.0's final revision missed the floorplan check: 53.2% at the floorplan against 52%, and the placed east
region 72.5% dense against 65%. This run rebuilt both release layouts (runs 22 and 27) at commit 6c61454, tried one
change at a time in scratch clones of that commit, both revisions from synthesis to the routed layout, and then built
the chosen changes from the repository at commit 55d0338, whose layout files commit 6c8cedb keeps. All ran at eight
threads. Figures are the flow's own: setup
at SS and hold at FF on the extracted wires after the route stage's repair round, the clock report's skew and port
offsets at SS, and the floorplan check. Sign-off 09 judged the layouts of this run.

Causes
------

- Utilisation. Run 28 found that only thin cells from ``xp5`` up bring the final revision under 52% at the
  floorplan; run 30 routed them in both revisions with no violation.
- East region. The strip above the field was split between the west and east units at the field's middle, which
  gave the west units 46 um of it at 52% density. The prefetch unit is not fenced. It lands between the lanes and
  ingress, in the middle channel, in the strip and along the east column's west edge. In the base, the middle channel
  holds 232 um2 of release cells and 137 um2 of ingress cells; in the final, the prefetch unit takes it and those
  cells stand in the east region. The release unit itself grows by 26 um2 (8,275 to 8,301 um2 placed). With thin
  cells alone, the final's east region read 66.9%.
- Clock gates. The tree builder moves each clock gate to the middle of its registers. A prefetch stream's 74
  registers lie in the strip, the middle channel and the east column, so the gate landed over a north-row macro.
  Legalization at the end of the stage then carried it into a lane channel, which is another group's fence, and out
  of it again, up to 125 um from where placement had put it (416 of 819 gates moved more than 5 um). The streams'
  registers came up to 75 ps after the mean at SS: register skew 90.4 ps against the clock report's 60, and setup
  -5.5 ps after routing.
- Setup. Thin cells took the routed base from +18.2 to +11.7 ps; the route stage's repair round ran only under
  zero slack.
- Views. With thin cells the SS model of the base gave ``rsp0_ready`` a setup budget 15.8 ps short of the block's
  own (456.5 against 472.3 ps), and the view check allows 5 ps either way. The model correction only raised budgets.

Fix
---

- Synthesis allows thin cells from ``xp5`` up; ``xp33``, ``xp25`` and ``xp2`` stay barred (commit 16b483e).
- The strip splits at the west edge of way 1, 16.72 um west of the field's middle, which moves 700 um2 from the west
  region to the east. The floorplan check measures the regions at the same split. One floorplan serves both
  revisions (commit 5bd94e5).
- The clock tree stage legalizes the gates and the tree's buffers right after the tree is built, and gates join the
  fence that they stand in, as buffers did. The route stage's repair round runs below 20 ps of setup slack and
  repairs to 25 ps (commit 55d0338).
- The model correction moves a budget either way to the block's own timing (commit 65cebb2).

Report lines
------------

::

    base    route eco: 0 pins over their slew limit on the extracted wires, worst setup slack 11.7 ps
            route eco: 3 cells added or resized
            worst slack max 25.59, worst slack min 15.23
            clk slow skew of the registers                   37.5 ps     <= 60 ps pass
            hold buffers: 5138, 38 on 1680 macro inputs, 158 on scan inputs
            utilisation                                          45.2 %        <= 52 % pass
            east density (9508 of 16208 um2)                     58.7 %      <= 65.0 % pass
    final   route eco: 0 pins over their slew limit on the extracted wires, worst setup slack -31.0 ps
            route eco: 47 cells added or resized
            worst slack max 25.24, worst slack min 13.50
            clk slow skew of the registers                   32.5 ps     <= 60 ps pass
            hold buffers: 5919, 67 on 1680 macro inputs, 144 on scan inputs
            utilisation                                          49.0 %        <= 52 % pass
            east density (10404 of 16208 um2)                    64.2 %      <= 65.0 % pass
            west density (2768 of 4967 um2)                      55.7 %      <= 65.0 % pass

Before and after
----------------

================================================ =========== =========== =========== ===========
figure                                           base, 22    base, 31    final, 27   final, 31
================================================ =========== =========== =========== ===========
cells after synthesis                            82,389      86,668      90,005      93,049
cell area after synthesis (um2)                  24,109      23,116      25,224      24,054
utilisation at the floorplan                     48.8%       45.2%       53.2%       49.0%
placed west, east region density                 51.6, 63.7% 54.9, 58.7% 52.3, 72.5% 55.7, 64.2%
placed setup WNS                                 +46.4 ps    +41.9 ps    +20.2 ps    +16.1 ps
bins over their free tracks at global routing    58          95          222         300
router: first-pass violations, passes, time      10,291, 13, 10,372, 9,  11,955, 8,  16,927, 12,
                                                 18 s        20 s        45 s        355 s
router violations left                           0           0           0           0
setup WNS after routing                          +18.2 ps    +25.6 ps    +4.5 ps     +25.2 ps
hold WNS after routing                           +13.9 ps    +15.2 ps    +15.0 ps    +13.5 ps
register skew, port registers off the mean (SS)  35.1, 14.7  37.5, 17.1  27.8, 10.5  32.5, 12.1
hold buffers: all, on scan inputs                4,601, 128  5,138, 158  4,837, 84   5,919, 144
hold buffers in the bus stage 1 column (density) 3,166 (90%) 3,207 (92%) 3,187 (86%) 3,684 (98%)
================================================ =========== =========== =========== ===========

The router's figures answer the synthesis script's reason for barring thin cells. In the base they change nothing.
In the final revision the first pass leaves 42% more violations and the router takes 355 s against 45 s (91 to 312 s
in the attempts with thin cells), but every build ends with none. The reason holds in part, so the three thinnest
kinds stay barred, untried.

Placed area by unit and region
------------------------------

Placed cell area in um2 by the region that holds each cell's centre, from ``make unit-picture``; "none" is the middle
channel and the rows outside every region. Runs 22 and 27 are measured with the regions of their own floorplan, the
strip split at the field's middle.

=============== ============= ============= ============= ============= ============= ============= ============= =============
unit            base 22 west  base 22 east  base 31 west  base 31 east  final 27 west final 27 east final 31 west final 31 east
=============== ============= ============= ============= ============= ============= ============= ============= =============
miss file       2,323         0             2,135         0             2,331         0             2,150         0
release         0             8,043 (232)   0             7,556 (124)   0             8,270 (31)    0             7,616 (37)
ingress         0             620 (137)     0             609 (86)      0             767           0             697
prefetch        --            --            --            --            0             770 (275)     0             585 (381)
rest            172           855           156           987           197           1,089         173           1,150
=============== ============= ============= ============= ============= ============= ============= ============= =============

In brackets the unit's area in none. The invalidation unit (west), the bus columns, the lanes (all in the compare
channels), the ring node (north) and the taps are left out.

.. figure:: ../doc/images/dtlb_final_place_units_run27.png

   The final revision placed in run 27, cells by unit over the regions of its floorplan, written by ``make
   unit-picture`` at commit 6c61454.

.. figure:: ../doc/images/dtlb_final_place_units_run31.png

   The same for run 31, at commit 6c8cedb.

Hold buffers
------------

At FF after routing, a ``bus_in`` bit's hold check in the base of run 22 reads the reference register's early clock
at 184.6 ps and the column register's late clock at 215.6 ps. The column sits 1.5 ps after the mean arrival of
214.1 ps, so almost all of the 31 ps between them is the 5% derates on the two branches, which share only the root
buffer and get no credit for it. With 8 ps of uncertainty and 4.7 ps of hold time the bit needs 44 ps of delay, and
the flow adds its 15 ps margin: five to seven buffers a bit, 3,166 in the column. After routing the bits keep 38 to
52 ps of hold slack, 23 to 37 ps over the margin. At global routing, before its repair, the same bits read 10 to
19 ps; after the repair and legalization they read 34 to 48 ps, so the buffers of that repair give about twice the
delay that the repair counted on. That they land outside the full column, as the 90% density suggests, was not
checked.

Attempts, each in a scratch clone with thin cells, both revisions routed unless stopped:

a. thin cells alone;
b. the bus stage 1 column's clock aimed 20 ps before the mean;
c. the strip split at way 1, the column's clock aimed 10 ps early and the column 7 um wide, not 3.5;
d. the split and the 7-um column, with the column's clock as before;
e. the split, and the hold cells ``HB1xp67`` to ``HB4xp67`` freed for the layout's repairs.

======= ======== ========= ======== ========== ========= ========= ======== ========== ========= ==========================
attempt base:    base:     base:    base: port base:     final:    final:   final:     final:    outcome
        hold     column    skew     offset     setup     hold      column   skew       port
        buffers                                          buffers                       offset
======= ======== ========= ======== ========== ========= ========= ======== ========== ========= ==========================
a       5,647    3,643     22.3 ps  12.7 ps    +12.5 ps  4,798     2,451    70.6 ps    21.5 ps   final skew over 60 ps
b       5,637    3,137     70.4 ps  38.5 ps    -6.8 ps   6,657     3,506    96.6 ps    48.4 ps   port offset over 30 ps
c       4,120    2,568     35.4 ps  22.8 ps    +17.3 ps  5,974     3,548    73.6 ps    38.7 ps   final port offset; base
                                                                                                 slew, hold +8.4 ps
d       --       --        --       --         -42.7 ps  --        --       --         --        stopped at global routing
e       --       --        --       --         --        --        --       --         --        stopped at the clock tree
======= ======== ========= ======== ========== ========= ========= ======== ========== ========= ==========================

Setup is after routing before the repair round, except d's, at global routing (TNS -1.32 ns). In e the clock tree
stage's scan reorder stopped (on the ``scan_out`` side, as run 32 found).

The column's early clock came from a buffer fed one level higher in its branch of the tree (``flow/cts.tcl``, port
registers), and that step is 30 to 50 ps at SS: aimed at 10 or 20 ps early, the column came 23 to 38 ps early, over
the clock report's 30 ps. The wide column spared 640 buffers in the base but drew the stage 1 inverters 3.5 um
further from stage 2, over the 320 ps slew limit on one 100-um wire. None was kept. Release 1.1 carries more hold
buffers than release 1.0: 5,138 in the base and 5,919 in the final, against 4,601 and 4,837.

Failed or unchecked
-------------------

- Hold buffers were not cut; the attempts above are the evidence. A column clock aimed by a buffer of its own,
  rather than by a net of the tree, was not tried, nor a repair of the hold buffers on the routed layout.
- The hold cells' stop in the scan reorder was not diagnosed here. Run 32 found the cause on the ``scan_out`` side,
  not ``scan_in``: repair had sized a ``scan_out`` buffer to ``HB1xp67``, which the reorder did not take for a
  buffer.
- The attempts ran before the route stage's margin existed, so their setup figures are those of the old round.
- Sign-off, the hand-off views and the own checks of this run's layouts are sign-off 09's.
