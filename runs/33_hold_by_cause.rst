Layout run 33: hold repair by cause, spare cells
=================================================

Both revisions laid out again from the frozen floorplan with the flow of release 1.3: hold cells for the hold
repairs, a 5 ps repair margin, a hold trim on the routed layout, the scan stitch that drops what drives nothing, and
the spare cells. The hold paths below were taken apart with ``make report-hold`` (``flow/report_hold.tcl``) at FF,
on the clock tree stage's database before its hold repair (``dtlb_before_hold.odb``, estimated wires) and on the
routed, extracted layout of run 32 (release 1.2). The clock tree stages of run 32 were rebuilt for this at 8 threads
and came out byte for byte as run 32's.

Hold paths before repair
------------------------

Every port's input and output delay counts from the reference register nearest the mean clock arrival. An input
bit is launched at that register's early clock and captured at its own register's late clock; at FF the two
branches share the clock pin and two ``BUFx12``, about 62 ps early and 69 ps late, but the timer gives a port's
launch no common-path credit, so the whole of both branches carries the 5% derates. On the base the reference
register's clock arrives at 192.2 ps (10.1 ps of derate) and the bus stage 1 column's at 208 to 214 ps (about
10 ps): with 8 ps of uncertainty and 2 to 4 ps of hold time, a bit whose port stands next to its register needs
about 30 ps of data delay and has 3.5.

Base, at FF, in ps. Before repair the wires are estimated, after it they are run 32's extraction; "to add" is what
repair had to add to reach zero, and the flow added its 15 ps margin on top.

==================================== ======== ========= =========== ===== ======== ======= ======== ======== =======
end                                  launch   capture   derate      hold  data     slack   to add   routed   routed
                                     clock    clock     (l, c)      time  before   before           data     slack
==================================== ======== ========= =========== ===== ======== ======= ======== ======== =======
column ``stage1_ctrl[16]``           192.2    214.3     10.1, 10.2  2.6   3.6      -29.2   29.2     62.4     +34.2
column ``stage1_data[425]``          192.2    211.6     10.1, 10.1  2.5   3.6      -26.4   26.4     61.4     +30.5
column ``stage1_data[253]``          192.2    208.3     10.1, 9.9   2.8   3.4      -23.5   23.5     53.8     +24.4
column ``stage1_data[44]``           192.2    213.5     10.1, 10.2  3.8   17.1     -16.1   16.1     77.6     +48.5
column ``stage1_data[200]``          192.2    212.6     10.1, 10.1  -1.7  22.5     -4.2    4.2      56.0     +22.6
output ``rsp0_pa[44]``               179.7    220.8     9.5, 10.5   0.0   50.3     +5.9    --       92.0     +47.9
``u_invalidate`` from a port         192.2    214.6     10.1, 10.2  3.4   1.6      -32.1   32.1     74.2     +44.9
``u_miss_file`` from a port          192.2    208.2     10.1, 9.9   3.0   16.2     -10.8   10.8     60.3     +30.6
``u_release`` scan input             179.3    209.5     9.4, 10.0   5.5   35.9     +3.3    --       55.3     +19.9
``u_release`` register to register   177.0    224.7     9.3, 10.7   3.2   59.5     +12.1   --       81.1     +38.7
==================================== ======== ========= =========== ===== ======== ======= ======== ======== =======

The output bit is captured at the reference register's late clock, so it has the same cause with the roles turned.
The scan input and the register-to-register path are launched and captured by registers and get a common-path
credit of 11.1 and 11.4 ps; they stood above zero before repair and under the 15 ps margin. After routing every one
of these ends keeps 20 to 48 ps: the repair's buffers gave about twice the delay that it counted on, since they land
beside full rows (the column stood 79% dense) and their wires run long.

The final revision's column, the same way:

==================================== ======== ========= ===== ======== ======= ======== ========
end                                  launch   capture   hold  data     slack   routed   routed
                                     clock    clock     time  before   before  data     slack
==================================== ======== ========= ===== ======== ======= ======== ========
``stage1_data[183]``                 194.5    233.8     1.7   3.5      -45.6   82.3     +38.5
``stage1_data[436]``                 194.5    228.5     1.6   4.1      -39.5   62.0     +32.3
``stage1_data[92]``                  194.5    225.3     1.6   4.0      -36.4   71.7     +34.3
``stage1_ctrl[19]``                  194.5    221.5     1.4   4.4      -31.9   55.9     +28.2
``stage1_data[142]``                 194.5    222.3     2.3   44.1     +6.0    51.9     +26.2
==================================== ======== ========= ===== ======== ======= ======== ========

Where the hold buffers of run 32 stand, by the ends that they serve through any logic after them:

====================================== ======== =========
ends served                            dtlb     dtlb_final
====================================== ======== =========
bus stage 1 column                     2,239    2,464
output ports                           510      737
``u_invalidate`` from ports            389      393
``u_miss_file`` from ports             141      115
``u_ingress`` from ports               19       125
``u_release`` register to register     102      333
``u_counters`` register to register    0        236
``u_prefetch`` register to register    --       231
``u_release`` scan inputs              125      174
other                                  97       287
all                                    3,622    5,095
====================================== ======== =========

So 3,300 of the base's 3,622 (91%) and 3,835 of the final's 5,095 (75%) serve ports, the column included: the cause
is the reference register's unshared branch, not the logic. Counted per chain on the first load rather than through
logic, 440 and 601 of them seemed to serve top-level inverters; those are the inverters between the port registers'
``QN`` and the output ports.

Run 31 against run 32
---------------------

Release 1.1's sources (commit 330f59a) were rebuilt to global routing at 8 threads. Its clock tree stage added
3,456 hold buffers and its global routing 1,610, against run 32's 2,680 and 812. Before repair, run 31's reference
register sees its clock at 212.7 ps at FF, 20.5 ps later than run 32's, and its column bits read -27.3 ps on the
mean (worst -43.7) against run 32's -20.8 (worst -29.2): 22,931 ps of delay to add in the column against 19,496.
Run 32's tree is shorter at FF and its column nearer the reference register, and at global routing its repair
needed 2.8 buffers an end against 5.8. Both trees come from the same scripts; run 32's placement differs by the lane
fences (60 of 84 um) and the same-port rule's registers. Which of the two moved the tree was not traced.

Fixes, measured at global routing
---------------------------------

Each candidate ran on run 32's placement, both revisions at 4 threads, from the clock tree stage to global routing;
the trim ran on the routed layout that followed. Counts are ``make report-hold`` on the stage's database, setup at
SS and hold at FF at the end of global routing.

======================================== ================ ================ ============== ==============
attempt                                  base: hold       final: hold      base: setup,   final: setup,
                                         buffers (column) buffers (column) hold           hold
======================================== ================ ================ ============== ==============
run 32: buffers, 15 ps margin            3,622 (2,239)    5,095 (2,463)    +13.2, +15.2   -9.9, +14.8
buffers, margin 0 ps                     3,376 (2,204)    4,338 (2,570)    +14.6, +10.2   -0.7, +10.0
hold cells, 15 ps margin                 2,167 (1,229)    3,260 (1,592)    +15.0, +15.1   +3.5, +15.2
hold cells, margin 0 ps                  2,185 (1,260)    3,017 (1,575)    +13.4, +9.7    -8.1, +9.0
hold cells, margin 5 ps (kept)           2,196 (1,255)    3,242 (1,685)    +13.3, +9.7    -0.1, +8.8
the same, trimmed after routing          1,342            1,407            +32.6, +6.7    +29.3, +8.1
======================================== ================ ================ ============== ==============

Run 32's own row is its 8-thread build. The margin alone moved little: a repair that aims lower still overshoots by
what its buffers' wires add. The hold cells halved the column: one ``HB3xp67`` gives about 30 ps at FF where a
``BUFx2`` gives 14, so a bit takes one or two cells instead of five, in less area (160 against 304 um2 on the
base). The trim took off what routing showed to be spare, with setup and hold after routing and before the repair
round. The base's trim in that row is the first form of the script, which judged each chain alone; on the final it
left an end at -5.6 ps, where two chains with logic between them served one path (``ats_cpl_pa[12]`` to
``u_miss_file.skid_pa[0]``: 30.9 ps of ``HB3xp67`` after the port and 14.0 ps of ``HB1xp67`` before the register,
both taken against the same 38.9 ps). With one budget per end, as kept, the same layout ended at +8.1 ps.

The clock structure was not changed. The column's clock sits 15 to 33 ps after the reference register's at FF on the
routed layouts, and the clock report holds a port register to 30 ps of the mean at SS; a column clock taken 20 ps
early at SS would give back about 12 ps at FF, less than the trim took, and release 1.1's attempts at it broke the
port offset (run 31). The port budgets, the uncertainty and the derates are unchanged.

Run 33
------

Both revisions at commit eb05e03, 8 threads, from synthesis (unchanged) through GDS: the hold cells and the 5 ps
margin, the hold trim, the scan stitch that reuses the ``scan_out`` hold cells and drops what drives nothing, and the
spare cells. The flow's own figures, setup at SS and hold at FF on its extraction:

::

    dtlb        place: worst slack max 2.76
                global route: worst slack max -22.24, worst slack min 11.19, tns max -82.14
                route: worst slack max -9.37, worst slack min 9.81, 6 pins over their slew limit
                hold trim: 1185 chains of 3232 hold buffers, 1701 to remove at a margin of 8.0 ps
                hold trim: 1531 hold buffers left, 1043 nets to route again
                hold trim: worst hold slack 9.6 ps, worst setup slack 11.6 ps
                route eco: 43 cells added or resized; worst slack max 19.42, worst slack min 9.55
    dtlb_final  place: worst slack max 43.99
                global route: worst slack max -2.16, worst slack min 11.86
                route: worst slack max 9.83, worst slack min 9.05
                hold trim: 1330 chains of 3983 hold buffers, 2251 to remove at a margin of 8.0 ps
                hold trim: 1732 hold buffers left, 1172 nets to route again
                hold trim: worst hold slack 8.1 ps, worst setup slack 13.5 ps
                route eco: 10 cells added or resized; worst slack max 27.89, worst slack min 8.14

The trim's ECO routes ended with no violation in both, and the repair round added no hold buffer. Sign-off 13 gives
the sign-off figures of both layouts.

Hold buffers by the ends that they serve (``make report-hold`` on the routed layouts, each buffer once), and those
on macro inputs by the clock report, which counts a chain that ends on the pin:

====================================== ============== ============== ============== ==============
hold buffers                           dtlb, run 32   dtlb, run 33   final, run 32  final, run 33
====================================== ============== ============== ============== ==============
all                                    3,622          1,531          5,095          1,732
bus stage 1 column                     2,239          1,142          2,464          1,185
output ports                           510            0              737            0
``u_invalidate`` from ports            389            175            393            159
``u_miss_file`` from ports             141            63             115            120
``u_ingress`` and others from ports    21             39             126            118
scan inputs                            143            17             213            15
other ends                             179            95             1,047          135
on macro inputs (clock report)         24             8              60             1
cell area                              303.9 um2      122.5 um2      427.2 um2      132.3 um2
hold cells, buffers                    0, 3,622       1,505, 26      0, 5,095       1,719, 13
====================================== ============== ============== ============== ==============

Both revisions stand under half of release 1.2's count (1,811 and 2,547). The column holds the most still: its bits
need their delay, now in one or two hold cells a bit. The output ports keep none, since their ends had 30 to 48 ps
after routing without help. Before the trim, at global routing, run 33 had 3,232 and 3,983 hold buffers, 2,130 and
2,532 of them in the column, against 2,196 and 3,242 in the trial on run 32's placement: the base's placement setup
fell from +38.5 to +2.8 ps (the final's stood at +44.0), for the reason below, so its tree and repairs differ. The
base's clock tree is also deeper: its registers' mean insertion at SS is 370.3 ps against 331.7 in run 32, and 220.2
against 195.9 at FF.

The base's placement setup
--------------------------

The base was built to placement at 8 threads at the three commits between run 32 and run 33 that touch the placement
stage, in clean trees from ``git archive``, and each placed database timed at SS on estimated wires:

============================================ ========== ========== ========== ========== ========== ==========
commit                                       placement  miss file  release    ingress    lane 0     setup
                                             setup      worst      worst      worst      worst      repair
============================================ ========== ========== ========== ========== ========== ==========
d27db45 hold cells (run 32's placement)      +38.5      +69.7      +38.5      +57.9      +75.6      buffers
78055a5 scan stitch mended                   +15.5      +15.5      +19.2      +34.9      +38.1      sizes only
71a7e19 spare cells (run 33, sign-off 14)    +2.8       +2.8       +11.4      +31.7      +54.7      sizes only
============================================ ========== ========== ========== ========== ========== ==========

The stage's first global placement is the same in all three (the same final wire length, 1,034,902 um). The stitch then
removes the 85 buffers and inverters that the placement's repair had put between a flip-flop's output and its own scan
input, and the spare cells add 400 cells; the slew repair that follows differs by one buffer. The setup repair then
starts from nearly the same worst slack, -249.9, -249.9 and -252.6 ps, with 516, 512 and 510 failing ends. On run 32's
netlist its first round of buffering worsened the worst slack by 0.8 ps, was kept, and the repair went on to remove
2,165 buffers, insert 2,231 and end at +26.7 ps. On the two later netlists the same round worsened it by 7.5 and 5.5 ps,
was taken back, and the repair buffered no more: it only resized cells (12,965 and 12,725) and ended at -11.2 and -16.1
ps, which the later legalisation and improvement left at +15.5 and +2.8 ps. The final revision's repair took the
buffering course in run 33 (2,809 buffers removed, 2,233 inserted, +23.1 ps). So the base's setup at placement hangs on
one accept-or-take-back decision of the repair, which small changes of the netlist turned; the worst path moved from the
release unit into the miss file's ATS request address (``skid_tag`` to ``ats_req_va``, through five inverters of a
rebuffered fan-out). The tools document gives the repair's behaviour. Whether the deeper tree follows from the
sized-only placement was not traced.

Spare cells
-----------

Each revision carries the 37 clusters that the floorplan document plans, 400 cells and 42.2 um2 with their ties
(``spare cells: 400 in 37 clusters, 42.24 um2, 364 dont_touch`` at placement in both). At sign-off's workload their
instances draw 44 uW on the base, nearly all in the 36 flip-flops' clock pins, and leak 40 nW; the floorplan document
gives them against run 32 in trial builds of their own. The equivalence proof, the four-state check, the scan check
(which now takes a spare flip-flop as unstitched only with D, SI and SE on its tie) and sign-off's ``lvs``, ``equiv``,
``structure`` and ``placement`` pass with them in; the project's own equivalence run also proves both routed
netlists (below).

Review findings
---------------

- The eight ``HB1xp67`` cells that held ``scan_out`` low: the stitch now takes a hold cell for the port's buffer and
  drives the port through it, and removes the buffers and inverters that the placement's repair left on a
  flip-flop's own scan input (85 on the base, 54 on the final). Every stage from global placement to the repair round
  stops on a cell whose outputs drive nothing, spare cells aside; the routed layouts of run 33 have none. ``make
  check-unloaded-bad`` sees the check fail on an added buffer and a scan output taken off its buffer, and pass over a
  spare cell.
- The final revision's patch has no hunk for ``signoff/dtlb_final.toml``. The patched tree's ``rtl/``, ``tb/`` and
  ``designs/`` equal release 1.2's byte for byte: both trees were built from ``git archive`` of 7afd444 and of this
  release with each one's own patch applied, and ``diff -r`` and the sha256 lists of their 25 files agreed.
- The rtl point: the project's equivalence proof (``make equivalence EQUIVALENCE_NETLIST=...``) passes on both routed
  netlists of run 32 and of run 33 (``Verdict: EQUIVALENT``), but it leaves registers free rather than paired, so no
  register's next state is a compare point of its own: ``u_miss_file.active_grant_parity[1]`` is covered only through
  what it reaches, bit 117 of lane 1's four array macros' write data (``u_array_b1_w0..3.u_macro/wd_in[117]``),
  which are compare points. A run with registers paired ended undecided (34,614 registers without a partner), and two
  mutated netlists, one in the register's next state and one on its path to the macros, each ended undecided rather
  than with a counterexample (820 s and 784 s). So the project's run does not prove that point on its own, as it did
  not for release 1.0's two points. On run 33, sign-off's rtl check notes ``u_miss_file.active_grant_parity[0]`` in
  the base and ``u_miss_file.active_grant_parity[1]`` in the final as resting on random cycles. The final's point
  and its hold buffers on macro inputs above are from sign-off 14, which built the same layouts again, since sign-off
  13's were not copied before its machine was replaced.

- CI now applies the final revision's patch and runs its sign-off list, and runs ``way_choice`` and ``protocol`` in
  both revisions and the six prefetch runs with ``prefetch_random`` at seeds 1 and 2 in the final (Fretsaw-DTLB
  project checks, section Bench runs outside sign-off). A whole CI run in a fresh clone passed in 567 s (floorplan
  document, section Continuous integration).

Failed or unchecked
-------------------

- The trim counts no delay for a buffer whose only load is a port: 96 hold buffers of the base and 25 of the final
  drove a port at global routing. The ends were read again on the extracted wires after the trim (worst +9.6 and
  +8.1 ps) and sign-off's hold passed, but for those ends the margin held by the extraction, not by the estimate.
  To be mended with the next layout.
- The base's setup at sign-off is +22.2 ps, near the +20 ps asked: its worst path runs from ``req1_stream[3]``
  through two ``HB1xp67`` that its hold needs (55 ps each at SS) into the ingress unit, and the repair round cannot
  remove them. A second round changed nothing.
- The base's placement setup fell because the placement stage's setup repair took back its buffering round and
  only resized cells (section above); the flow does not yet guard against that turn. Why its tree grew 39 ps at SS
  was not traced.
- The clock structure candidate was not built (section above).
