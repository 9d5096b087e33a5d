# Fretsaw-DTLB

Fretsaw-DTLB is the device TLB of one CXL x16 port of an inference accelerator, built as one flat hard block `dtlb`
in ASAP7 at 1.0 GHz. It translates the accelerator's requests through a 2,048-entry four-way array in eight
`fakeram_256x128` macros, fetches missing translations with PCIe ATS through a miss file of 24 entries, and releases
the responses in PCIe producer-consumer order for sixteen streams from 256 positions, whose payload lies in four
`fakeregfile_128x64` macros. It also carries the link layer's 512-bit read-data bus from the west edge to the east
edge through two register stages. The final revision `dtlb_final` adds sequential prefetch in the same outline and
pins; it is built from the base by the patch in `eco/`.

![base revision, routed](doc/images/dtlb_route_run31.png)
![final revision, routed](doc/images/dtlb_final_route_run31.png)

![base revision, placed cells by unit](doc/images/dtlb_place_units_run31.png)
![final revision, placed cells by unit](doc/images/dtlb_final_place_units_run31.png)

![base revision, placed density](doc/images/dtlb_place_density_run31.png)
![final revision, placed density](doc/images/dtlb_final_place_density_run31.png)

The pictures are release 1.1's layouts, layout run 31 at commit 55d0338, on the frozen outline of 174.96 x 228.96 um:
the base revision left and the final revision right. The first pair is the routed layout with the supply nets hidden
(`make route-pictures`). The second pair colours the placed cells by unit over the floorplan's regions, dashed
(`make unit-picture`): the miss file red, invalidation pink and bus stage 1 yellow in the west region; the lanes blue
in the compare channels; the ring node magenta along the north edge; ingress green, the release unit lavender and bus
stage 2 orange in the east region; the prefetch unit teal, other logic brown and taps grey. The strip above the array
rows splits between the west and east regions at the west edge of way 1. The third pair is the placed standard-cell
density in bins of 4.32 um, black empty, green 45%, red 65%, white 80% and over (`make pictures`). Each file is kept
under its run's name; run 31's record shows runs 22 and 27 in the same way. Release 1.0's routed
layouts are `doc/images/dtlb_route.png` and `doc/images/dtlb_final_route.png`. The floorplan document and the layout
runs describe them.

## Status

Release 1.1 is commit 330f59a. It recovers area in both revisions so that the final revision meets the floorplan
check in the frozen outline and pins: synthesis takes thin cells from `xp5` up, the strip above the array splits at
the west edge of way 1, the clock tree stage legalizes the clock gates right after the tree, and the route stage
repairs setup to a 25 ps margin (layout run 31). Function is unchanged: no RTL or bench file changed. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, with the locked limits beside the clone, built both revisions,
their hand-off views and view checks, and ran `signoff run --release` on both configurations and the project's own
checks on both layouts (sign-off 10):

| revision | sign-off (release bars, lock, record) | own checks | release 1.1 | release 1.0 (commit ba11613, sign-off 08) |
|---|---|---|---|---|
| `dtlb` | SIGNOFF PASS, 29 checks | every one passes | signed off | signed off |
| `dtlb_final` | SIGNOFF PASS, 30 checks, `[frozen]` pins and outline among them | every one passes | signed off | not signed off: floorplan check missed |

Sign-off 09 recorded the figures in `runs/signoff.csv` with `make signoff SIGNOFF_FLAGS=--record` on the same layouts,
and sign-off 10 found every figure equal to its record. Release 1.0 stays buildable from commit ba11613, and its
records stay in `runs/`.

Open items:

- Hold buffers were not cut: release 1.1 carries 5,138 in the base and 5,919 in the final against 4,601 and 4,837,
  3,207 and 3,684 of them in the bus stage 1 column. The column's clock reaches it 31 ps after the reference register's
  at FF, almost all of it the 5% derates on two branches that share only the root; four attempts to take the column's
  clock earlier, widen the column or free the hold cells missed other checks (layout run 31).
- The final revision's hold slack at FF fell from +14.3 to +11.9 ps, while its setup slack at SS rose from +6.1 to
  +13.3 ps and the base's from +27.6 to +42.5 ps; the flow's hold margin of 15 ps is unchanged.
- The thinnest cells (`xp33`, `xp25`, `xp2`) stay barred in synthesis: with thin cells from `xp5` up the final
  revision's router starts with 42% more violations and takes 355 s against 45 s, though it ends with none.
- The same-port rule for ordered writes (design review, F5) is not implemented: ordered writes of one stream leave
  one every three cycles on one bank.
- Two mutants survive every run in both revisions: bit 23 of the `FAULTS` counter, which takes over four million
  cycles to reach, and the main-ready reset register, whose one-cycle delay the specification does not bound. The
  testbench document gives both. The round-robin phase that caught a third places its waiters in rows 0 to 7 only.
- Two of the final revision's mutants fail only its prefetch runs: stream 7's stored privileged bit and the probe
  register of bank 0 that never loads its PASID. Sign-off takes the prefetch runs as an extra bench, which does not
  count at a release, because the twelve base runs fill the design's own bench (at most twelve runs in 40 seconds).
- A 2 MB completion taken from an invalidation's acceptance on, for a page outside the range of a region that the
  range meets, is stored as the 4 KB page that was asked for with its size kept, and the miss leaves after `inv_cpl`
  with the old address; the specification allows it, and whether a large translation should be judged at its own
  size there is open. The bench has no case that checks the stored size.
- The miss file at depth 48 closes its loop at placement but not the rest of the design (run 29); neither revision
  uses it.

Sign-off's `rtl` check proves the routed netlist equal to the RTL. On release 1.0's base it noted that 2 of 54,969
compare points (`u_release.u_payload_b0_h1.u_macro/wdata_in[62]` and `u_miss_file.active_grant_parity[0]`) rested on
20,000 random cycles, not a proof. Sign-off 01's record noted one such point; the records after it left the note out
until sign-off 08's was amended. On release 1.1 the check proves every point in both revisions: all 809 outputs,
17,488 registers' next states and 1,696 macro inputs of the base, and 809 outputs, 19,239 registers and 1,696 macro
inputs of the final. The project's own equivalence run (the CI step, on the base's netlist after global placement, at
commit 6c8cedb) proves that netlist equal to the RTL at its 809 outputs and 1,696 macro inputs, `wdata_in[62]` among
them, with registers not paired one to one; `active_grant_parity[0]` is no compare point of its own there, so that
run proves it only through the outputs and macro inputs that it reaches.

`signoff/pending` is empty.

## Targets and results

Figures are sign-off 10's, the release run of commit 330f59a, on layout run 31, equal to sign-off 09's record; in
brackets release 1.0's from sign-off 08 on layout runs 22 and 27. A row that names one of the project's own checks gives that
check's figure from the same layout.

| target | specification | `dtlb` 1.1 (1.0) | `dtlb_final` 1.1 (1.0) |
|---|---|---|---|
| lookups a cycle, hits to alternating banks | 2.0 | 2.0 (2.0) | 2.0 (2.0) |
| latency of an unheld hit | at most 8 cycles | 6 (6) | 6 (6) |
| bus latency | exactly 2 cycles | 2 (2) | 2 (2) |
| prefetch gain on a sequential stream | 24 to 31 cycles (goal) | -- | 28.0 (28.0) |
| cells, synthesised | at most 100,000 (planned 50,000) | 86,656 (82,377) | 93,037 (89,993) |
| die | 179.28 x 233.28 um, 41,822 to 41,823 um2 | 41,822.4 um2 | 41,822.4 um2 |
| setup, func, SS | 0 ps or better | +42.5 ps (+27.6) | +13.3 ps (+6.1) |
| hold, worst corner | 0 ps or better | +14.2 ps (+13.9) | +11.9 ps (+14.3) |
| clock latency, skew, port skew at SS | port registers within 30 ps | 353, 36.2, 17.2 ps (347, 42.7, 22.3) | 322, 44.8, 15.2 ps (342, 32.8, 14.2) |
| static IR drop | 2% a rail | 1.41% (1.41%) | 1.40% (1.43%) |
| power at the workload: all, macros, clock, logic, leakage | -- | 112.6, 79.3, 7.3, 24.4, 1.6 mW (112.9, 79.2, 7.3, 24.8, 1.6) | 115.0, 79.3, 7.4, 26.6, 1.6 mW (116.3, 79.3, 8.5, 26.9, 1.6) |
| cell area, placed and routed | -- | 14,561 um2 (15,318) | 15,885 um2 (16,622) |
| hold buffers: all, in the bus stage 1 column (clock report) | -- | 5,138, 3,207 (4,601, 3,166) | 5,919, 3,684 (4,837, 3,187) |
| DRC, router violations | 0 | 0, 0 | 0, 0 |
| coverage, lines and branches | 90% | 99.5%, 98.4% | 99.6%, 98.5% |
| mutants caught, all and control | 85% and 70% | 93%, 100% (90%, 100%) | 93%, 100%; 90%, 95% by its own bench (87%, 95%) |
| utilisation at the floorplan (floorplan check) | 48% base, near 52% final; the check holds 52% | 45.2% (48.8%) | 49.0% (53.2%) |
| placed east region density (floorplan check) | at most 65% | 58.7% (63.7%) | 64.2% (72.5%) |
| timing models against the block at SS, TT, FF (view check) | within 5 ps | every item passes | every item passes |
| port registers off the mean clock arrival (clock report) | within 30 ps | 17.1 ps (14.7) | 12.1 ps (10.5) |
| SLVT share of cells (Vt check) | at most 35% | 0% | 0% |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| pins and outline | one for both revisions | frozen | frozen check passes |
| scan shift through every chain (scan check) | every bit | 0 misses, 8 chains | 0 misses, 8 chains |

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
| `make model` | the protocol models, outside CI |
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
