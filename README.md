# Fretsaw-DTLB

Fretsaw-DTLB is the device TLB of one CXL x16 port of an inference accelerator, built as one flat hard block `dtlb`
in ASAP7 at 1.0 GHz. It translates the accelerator's requests through a 2,048-entry four-way array in eight
`fakeram_256x128` macros, fetches missing translations with PCIe ATS through a miss file of 24 entries, and releases
the responses in PCIe producer-consumer order for sixteen streams from 256 positions, whose payload lies in four
`fakeregfile_128x64` macros. It also carries the link layer's 512-bit read-data bus from the west edge to the east
edge through two register stages. The final revision `dtlb_final` adds sequential prefetch in the same outline and
pins; it is built from the base by the patch in `eco/`.

![base revision, routed](doc/images/dtlb_route_run32.png)
![final revision, routed](doc/images/dtlb_final_route_run32.png)

![base revision, placed cells by unit](doc/images/dtlb_place_units_run32.png)
![final revision, placed cells by unit](doc/images/dtlb_final_place_units_run32.png)

![base revision, placed density](doc/images/dtlb_place_density_run32.png)
![final revision, placed density](doc/images/dtlb_final_place_density_run32.png)

The pictures are release 1.2's layouts, layout run 32 at commit 45948bc, on the frozen outline of 174.96 x 228.96 um:
the base revision left and the final revision right. The first pair is the routed layout with the supply nets hidden
(`make route-pictures`). The second pair colours the placed cells by unit over the floorplan's regions, dashed
(`make unit-picture`): the miss file red, invalidation pink and bus stage 1 yellow in the west region; the lanes blue
in the compare channels; the ring node magenta along the north edge; ingress green, the release unit lavender and bus
stage 2 orange in the east region; the prefetch unit teal, other logic brown and taps grey. The strip above the array
rows splits between the west and east regions at the west edge of way 1, and the lanes leave free the 24 um of each
compare channel next to the middle channel. The third pair is the placed standard-cell density in bins of 4.32 um,
black empty, green 45%, red 65%, white 80% and over (`make pictures`). Each file is kept under its run's name; run 31's
record shows release 1.1's layouts and runs 22 and 27 in the same way. Release 1.0's routed layouts are
`doc/images/dtlb_route.png` and `doc/images/dtlb_final_route.png`. The floorplan document and the layout runs
describe them.

## Status

Release 1.2 adds the same-port rule for ordered writes (design review, F5) to both revisions: a position whose link
names a write selected on its own response port, with no older write of the stream left behind that write, is released
behind it, so ordered writes of one stream that hit leave one a cycle on one port (one every four before, by the bench). The
protocol models check the rule in the form the RTL has, and the form first written still fails. A functional patch on
release 1.1's routed layouts would have copied in the fan-in cones of 1,590 changed endpoints, 26.0% of the base's
cells and 23.7% of the final's (`make eco-cones`), so both revisions were laid out again from the frozen floorplan
with the plain flow (layout run 32), with the lanes' fences shortened so that the final revision's east region stays
under 65%. Sign-off compares each layout's pins and outline with release 1.1's floorplan (`[frozen]`).

Release 1.2 is commit 7afd444. `make signoff SIGNOFF_FLAGS=--release` from a clean clone of it, with the locked
limits beside the clone, rebuilt both layouts byte for byte as layout run 32, their hand-off views and view checks,
and ran `signoff run --release` on both configurations and the project's own checks on both layouts (sign-off 12),
which held every figure to sign-off 11's record:

| revision | sign-off (release bars, lock, record) | own checks | release 1.2 | release 1.1 (commit 330f59a, sign-off 10) | release 1.0 (commit ba11613, sign-off 08) |
|---|---|---|---|---|---|
| `dtlb` | SIGNOFF PASS, 30 checks, `[frozen]` pins and outline among them | every one passes | signed off | signed off | signed off |
| `dtlb_final` | SIGNOFF PASS, 30 checks, `[frozen]` pins and outline among them | every one passes | signed off | signed off | not signed off: floorplan check missed |

Open items:

- Hold buffers stay open, though they fell: 3,622 in the base and 5,095 in the final against release 1.1's 5,138 and
  5,919, 2,239 and 2,464 of them in the bus stage 1 column. Why the column needs fewer on run 32's trees was not
  found. The scan reorder now walks through hold cells, which had stopped run 31's attempt with them freed; with them
  freed the base reached global routing with 3,207 hold buffers against 5,138 and 6.5 ps less setup slack (layout run
  32), and was not routed.
- The patch itself was not built: the count decided against it, and the layouts carry no spare cells. The floorplan
  document plans 37 clusters of spare cells for the release that adds them.
- `flow/scan_stitch.tcl` takes only `BUF` cells for the buffer on a `scan_out` port, so eight `HB1xp67` cells from
  synthesis keep their input and lose their output in every layout, release 1.1's too.
- The thinnest cells (`xp33`, `xp25`, `xp2`) stay barred in synthesis: with thin cells from `xp5` up the final
  revision's router starts with 42% more violations and takes 355 s against 45 s, though it ends with none.
- Two mutants survive in both revisions, and the interface cannot reach either: bit 23 of the `FAULTS` counter,
  which the ring cannot preset (counters are read-only) and which takes over four million cycles to reach, and the
  main-ready reset register, whose only effect is that status bit 0 falls one cycle later, which the specification
  does not bound. The testbench document gives both.
- The final revision's bench folds its prefetch phases into its twelve runs, so its mutant figure at a release counts
  them; to stay within 40 seconds the random traffic with prefetch and parts of some sweeps were left out (the
  testbench document lists them).
- Whether a 2 MB completion taken after an invalidation's acceptance, for a page outside the range of a region that
  the range meets, counts as covered is open in the specification. The bench now checks what the block does: the miss
  leaves with the old address, the translation is stored as the page asked for with its 2 MB size kept, another page
  of the region misses, and an invalidation of a third page of the region clears it.
- The miss file at depth 48 closes its loop at placement but not the rest of the design (run 29); neither revision
  uses it.

Release 1.1 is commit 330f59a (sign-off 10) and release 1.0 commit ba11613 (sign-off 08); both stay buildable from
their commits, and their records stay in `runs/`.

Sign-off's `rtl` check compares the routed netlist with the RTL. On release 1.2's base it proves 55,748 of 55,749
compare points and notes that one, `u_miss_file.active_grant_parity[1]`, rests on 20,000 random cycles, not a proof
(sign-off 11); in the final it proves 61,001 of 61,002 and notes the same point. On release 1.1 it proved every point in both revisions, and on release 1.0's base two
points rested on random cycles (sign-off 08's record gives them).

`signoff/pending` is empty.

## Targets and results

Figures are sign-off 11's, the record runs on layout run 32, which sign-off 12 held to; in brackets release 1.1's from sign-off 10 on layout run
31. A row that names one of the project's own checks gives that check's figure from the same layout.

| target | specification | `dtlb` 1.2 (1.1) | `dtlb_final` 1.2 (1.1) |
|---|---|---|---|
| lookups a cycle, hits to alternating banks | 2.0 | 2.0 (2.0) | 2.0 (2.0) |
| latency of an unheld hit | at most 8 cycles | 6 (6) | 6 (6) |
| ordered writes of one stream on one port, a cycle | at least 0.95 over 256 writes (goal) | 1.000 (--) | 1.000 (--) |
| bus latency | exactly 2 cycles | 2 (2) | 2 (2) |
| prefetch gain on a sequential stream | 24 to 31 cycles (goal) | -- | 28.0 (28.0) |
| cells, synthesised | at most 100,000 (planned 50,000) | 91,291 (86,656) | 97,316 (93,037) |
| die | 179.28 x 233.28 um, 41,822 to 41,823 um2 | 41,822.4 um2 | 41,822.4 um2 |
| setup, func, SS | 0 ps or better | +38.9 ps (+42.5) | +24.5 ps (+13.3) |
| hold, worst corner | 0 ps or better | +12.0 ps (+14.2) | +12.3 ps (+11.9) |
| clock latency, skew, port skew at SS | port registers within 30 ps | 320, 41.0, 13.5 ps (353, 36.2, 17.2) | 344, 46.6, 15.5 ps (322, 44.8, 15.2) |
| static IR drop | 2% a rail | 1.40% (1.41%) | 1.41% (1.40%) |
| power at the workload: all, macros, clock, logic, leakage | -- | 114.9, 79.2, 8.2, 26.0, 1.6 mW (112.6, 79.3, 7.3, 24.4, 1.6) | 117.1, 79.1, 9.0, 27.4, 1.6 mW (115.0, 79.3, 7.4, 26.6, 1.6) |
| cell area, placed and routed | -- | 15,055 um2 (14,561) | 16,328 um2 (15,885) |
| hold buffers: all, in the bus stage 1 column (clock report) | -- | 3,622, 2,239 (5,138, 3,207) | 5,095, 2,464 (5,919, 3,684) |
| DRC, router violations | 0 | 0, 0 (0, 0) | 0, 0 (0, 0) |
| coverage, lines and branches | 90% | 99.5%, 98.4% (99.5%, 98.4%) | 99.6%, 98.5% (99.6%, 98.5%) |
| mutants caught, all and control | 85% and 70% | 93%, 100% (93%, 100%) | 93%, 100% by its own bench (90%, 95%) |
| utilisation at the floorplan (floorplan check) | 48% base, near 52% final; the check holds 52% | 46.9% (45.2%) | 50.6% (49.0%) |
| placed east region density (floorplan check) | at most 65% | 58.0% (58.7%) | 62.8% (64.2%) |
| timing models against the block at SS, TT, FF (view check) | within 5 ps | every item passes | every item passes |
| port registers off the mean clock arrival (clock report) | within 30 ps | 9.6 ps (17.1) | 12.7 ps (12.1) |
| SLVT share of cells (Vt check) | at most 35% | 0% | 0% |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| pins and outline | one for both revisions | frozen check passes against release 1.1 | frozen check passes against release 1.1 |
| scan shift through every chain (scan check) | every bit | 0 misses, 8 chains | 0 misses, 8 chains |

The final revision's power counts the workload's own window, since its workload run now goes on with the prefetch
phases. Release 1.0's figures are in sign-off 08's record.

## Building and checking

| command | what it does |
|---|---|
| `make synth floorplan place cts global-route route gds` | the layout, each stage from the saved database of the one before, into `build/dtlb/` |
| `make signoff` | both revisions' layouts and hand-off views, the sign-off command's whole run of each configuration, one after the other, and the project's own checks on each layout; fails unless all pass (about three hours; `SIGNOFF_REVISIONS=dtlb_final` takes one) |
| `make check-floorplan check-scan check-four-state check-vt report-clocks` | the project's own checks, each with a `-bad` twin that must fail |
| `make handoff check-views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF corrected against the block's own timing, netlist, SPEF, SDC) and their check |
| `make final-tree` | the final revision's sources in `build/dtlb_final/tree`, where `make -C build/dtlb_final/tree synth ...` builds it |
| `make final-edit`, `make final-patch` | the base and the final revision's sources side by side in `build/dtlb_final/edit`, and the patch in `eco/` written again from them after an edit |
| `make pictures unit-picture route-pictures` | the placed layout and its density map, the placed cells by unit over the regions with each unit's area by region, and the routed layout with its congestion map |
| `make model`, `make model-same-port` | the protocol models, outside CI; the second runs the same-port rule alone and the rule as first written, which must fail |
| `make release-start`, `make eco-cones` | release 1.1 rebuilt from its commit, the start of `[frozen]`; and the size of a functional patch on its netlists (`make eco-cones-same` must find none on one netlist) |
| `bash .ci/run` | continuous integration, which is this repository's test command |

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the design off.
`signoff/dtlb.toml` and `signoff/dtlb_final.toml` configure it, and `signoff/pending` is the one list of open
sign-off items. Synthesis, layout, simulation and equivalence run on the tools that `tools/README.rst` names with
their versions, and nothing outside `tools/` names them. `build/` is made by the build.

## Documents

The documents lie in `doc/`, the bench's in `tb/` and the run records in `runs/`.

| document | contents |
|---|---|
| Fretsaw-DTLB specification | the plan: targets, units, pipeline, memories, budgets, area and outline, the final revision |
| Fretsaw-DTLB interface specification | ports, registers and the behaviour at them, from which the testbench is written |
| Fretsaw-DTLB microarchitecture | how the RTL implements the interface |
| Ring node | the ring node's transfers, resets and crossings |
| Fretsaw-DTLB floorplan | floorplan, pins, port registers, power grid, scan, clock tree, routing and CI |
| Fretsaw-DTLB integration notes | pins, clocks, resets, budgets, supplies, views, choice of revision |
| Fretsaw-DTLB design review | review findings with the test or run that covers each |
| Protocol models | the protocol models, what they found, and the bench case of each finding |
| Fretsaw-DTLB project checks | the project's own checks |
| Fretsaw-DTLB testbench | the testbench's runs and surviving mutants |
| Layout runs | the table of layout and sign-off runs, and their records |
