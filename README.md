# Fretsaw-DTLB

Fretsaw-DTLB is the device TLB of one CXL x16 port of an inference accelerator, built as one flat hard block `dtlb`
in ASAP7 at 1.0 GHz. It translates the accelerator's requests through a 2,048-entry four-way array in eight
`fakeram_256x128` macros, fetches missing translations with PCIe ATS through a miss file of 24 entries, and releases
the responses in PCIe producer-consumer order for sixteen streams from 256 positions, whose payload lies in four
`fakeregfile_128x64` macros. It also carries the link layer's 512-bit read-data bus from the west edge to the east
edge through two register stages. The final revision `dtlb_final` adds sequential prefetch in the same outline and
pins; it is built from the base by the patch in `eco/`. ECO 1's patches, scripts and sign-off configurations for
release 1.3's routed layouts (`dtlb_eco1`, `dtlb_final_eco1`) stay in `eco/`, `flow/` and `signoff/` and run at commit
6720713; its RTL change is now part of both revisions' sources.

![base revision, routed, release 1.4](doc/images/dtlb_route_run35.png)
![final revision, routed, release 1.4](doc/images/dtlb_final_route_run35.png)

![base revision, hold buffers, release 1.2](doc/images/dtlb_hold_buffers_run32.png)
![base revision, hold buffers, release 1.3](doc/images/dtlb_hold_buffers_run33.png)

![final revision, hold buffers, release 1.2](doc/images/dtlb_final_hold_buffers_run32.png)
![final revision, hold buffers, release 1.3](doc/images/dtlb_final_hold_buffers_run33.png)

The first pair is release 1.4's routed layouts, layout run 35 (`make route-pictures` at commit 02d3e7f), on the
frozen outline of 174.96 x 228.96 um: the base revision left and the final revision right, with the supply nets
hidden. Release 1.3's, layout run 33 at commit eb05e03, are `doc/images/dtlb_route_run33.png` and
`doc/images/dtlb_final_route_run33.png`.
The next two pairs draw each revision's hold buffers in red over the floorplan's regions, dashed, release 1.2's
(layout run 32, commit 45948bc) left and release 1.3's right (`make hold-picture`): most stand in the bus stage 1
column along the west edge of the array field. Each file is kept under its run's name. Run 32's record shows release
1.2's placed cells by unit and density maps, run 31's release 1.1's, and runs 22 and 27 in the same way; release
1.0's routed layouts are `doc/images/dtlb_route.png` and `doc/images/dtlb_final_route.png`. The floorplan document
and the layout runs describe them.

## Status

Release 1.4 is commit 2cb6083. Both revisions carry repairs of three functional faults, were laid out again from the
frozen floorplan with the same outline and pins (layout run 35), and are signed off at the same limits. `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit 7fc485b gave SIGNOFF PASS on both and recorded their figures
(sign-off 17). `make signoff SIGNOFF_FLAGS=--release` in a clean clone of release 1.4, beside the locked limits and with
an empty home folder, rebuilt both layouts byte for byte as layout run 35, gave SIGNOFF PASS on both, 30 checks each
with the record check holding every figure to sign-off 17's, and every project check passed (sign-off 19). The commits
after 2cb6083 change documents and the protocol models' time limit only. Sign-off 18, the same run at commit a641e3c,
was stopped when a layout run beside it took the memory that its router needed.

- Invalidation: every miss of the invalidation's PASID outstanding at the acceptance is marked stale, whatever its
  page, and each active record of that PASID until the marking has passed; the settle state waits for no completion,
  and the host no longer needs a deadline (interface specification, Invalidation). This ends the loop in which
  refetched misses kept the completion buffer busy and `inv_cpl` never came, and a failure or denial taken in an
  invalidation's first cycles no longer reaches the waiters of such a miss. `inv_cpl_valid` rises within 1,000 cycles
  of the acceptance; the bench's longest was 615 cycles in both revisions.
- Lane starvation: ingress counts the wait of each kind (replay, fill, wake-up) apart, and the kind that starved
  first takes the forced lane cycle; the release unit's valve counts non-urgent positions and replays apart and
  pauses acceptance for two cycles (interface specification, Latency and throughput).
- Bench cases for each fault fail on the RTL before the repair and pass after, and a release valve phase times the
  first pause from below (Fretsaw-DTLB testbench). The pipeline model's size configuration now models the rule
  (Protocol models); it does not show the livelock, which the bench's invalidation bound case does.
- Ports: the hold trim keeps the head of a hold-cell chain at a port, so no port meets logic unbuffered. Layout run
  34 (sign-off 16) failed `electrical` on `inv_req_valid` in the base and `inv_req_ready` in the final for want of it.
  Each layout stage from global routing on now stops before it writes where a port meets logic unbuffered
  (`make check-unbuffered`), so the route stage's repair round cannot take a port's buffer out unseen either.

Release 1.4 (sign-off 17, whose record sign-off 19 held to) against release 1.3 (sign-off 13):

| figure | `dtlb` 17 | `dtlb` 1.3 | `dtlb_final` 17 | `dtlb_final` 1.3 |
|---|---|---|---|---|
| verdict | SIGNOFF PASS, 29 checks | PASS | SIGNOFF PASS, 29 checks | PASS |
| setup at SS, hold at FF | +44.4 ps, +5.9 ps | +22.2 ps, +9.5 ps | +38.3 ps, +2.1 ps | +30.2 ps, +6.7 ps |
| power at the workload | 113.68 mW | 114.55 mW | 114.95 mW | 116.11 mW |
| cells synthesised, cell area | 89,149, 14,735.0 um2 | 91,291, 14,920.7 um2 | 96,765, 15,927.8 um2 | 97,316, 16,009.9 um2 |
| stale hits after invalidation, longest invalidation | 0, 615 cycles | -- | 0, 615 cycles | -- |
| mutants: survivors | `FAULTS` bit 23, the main-ready reset register | the same | the same | the same |
| bench list time | 48 s | 26.9 s | 56 s | 33.3 s |

Release 1.3 cuts the hold buffers at their cause and adds spare cells, with the RTL, the bench, the limits, the
outline and the pins of release 1.2. Nine in ten of the base's hold buffers served ports: a port's budget counts from a
reference register whose clock branch, like the port register's, carries its derate whole, which leaves a bit beside
its port about 30 ps short at FF. The repairs now take the hold cells `HB1xp67` to `HB4xp67`, one or two a bit instead
of five buffers, to a margin of 5 ps, and a scripted trim on the routed, extracted layout removes each hold buffer
whose ends keep 8 ps without it (the floorplan document, section Hold repair). The scan stitch drives `scan_out`
through the hold cells that synthesis left there and drops what drives nothing, and every layout stage stops on a cell
whose outputs drive nothing. The 37 spare-cell clusters that the floorplan document plans stand in both revisions,
400 cells and 42.2 um2 each, inputs tied, outputs open, for a later metal-only change. Both revisions were laid out
again from the frozen floorplan (layout run 33, commit eb05e03) and signed off with their figures recorded (sign-off
13). CI now applies the final revision's patch and runs its bench, and every bench run outside the sign-off list, in
both revisions; a whole CI run took 567 s.

Release 1.3 is commit c3bdefb. `make signoff SIGNOFF_FLAGS=--release` from a clean clone of it, with the locked
limits beside the clone and an empty home folder, rebuilt both layouts with every flow figure equal to layout run
33's, their hand-off views and view checks, and ran `signoff run --release` on both configurations and the project's
own checks on both layouts in 7,692 s (sign-off 14), which held every figure to sign-off 13's record. Release 1.4's
run is in the Status section above, and every release's run below:

| revision | release 1.4 (commit 2cb6083, sign-off 19) | release 1.3 (commit c3bdefb, sign-off 14) | release 1.2 (commit 7afd444, sign-off 12) | release 1.1 (commit 330f59a, sign-off 10) | release 1.0 (commit ba11613, sign-off 08) |
|---|---|---|---|---|---|
| `dtlb` | signed off: SIGNOFF PASS, 30 checks, `[frozen]` pins and outline and the record among them; every own check passes | signed off | signed off | signed off | signed off |
| `dtlb_final` | signed off: SIGNOFF PASS, 30 checks, `[frozen]` pins and outline and the record among them; every own check passes | signed off | signed off | signed off | not signed off: floorplan check missed |

Hold buffers, by `make report-hold` on the routed layouts (macro inputs by the clock report), and sign-off's power at
the workload, release 1.2 (layout run 32, sign-off 11) against release 1.3 (layout run 33, sign-off 13):

| figure | `dtlb` 1.2 | `dtlb` 1.3 | `dtlb_final` 1.2 | `dtlb_final` 1.3 |
|---|---|---|---|---|
| hold buffers, all (target at most 1,811 and 2,547) | 3,622 | 1,531 | 5,095 | 1,732 |
| in the bus stage 1 column | 2,239 | 1,142 | 2,464 | 1,185 |
| on scan inputs | 143 | 17 | 213 | 15 |
| on macro inputs | 24 | 8 | 60 | 1 |
| hold buffers' area | 303.9 um2 | 122.5 um2 | 427.2 um2 | 132.3 um2 |
| hold buffers' power | 1.073 mW | 0.258 mW | 1.332 mW | 0.256 mW |
| power: all | 114.93 mW | 114.55 mW | 117.09 mW | 116.11 mW |
| macros | 79.17 mW | 79.26 mW | 79.14 mW | 79.14 mW |
| clock | 8.16 mW | 8.61 mW | 8.95 mW | 9.01 mW |
| logic | 26.00 mW | 25.08 mW | 27.40 mW | 26.36 mW |
| leakage | 1.60 mW | 1.60 mW | 1.60 mW | 1.60 mW |
| cell area, placed and routed | 15,054.8 um2 | 14,920.7 um2 | 16,327.7 um2 | 16,009.9 um2 |

The hold buffers gave back 0.8 and 1.1 mW of logic power. The base's clock power rose by 0.45 mW with a deeper tree
(latency 360 against 320 ps at SS), which came with the placement that the new scan stitch gave. The spare cells are
inside these figures: each revision's 400 draw about 44 uW at the workload, nearly all in the 36 flip-flops' clock
pins, and leak about 40 nW. Layout run 33's record takes the hold paths apart, says where the buffers stand and why
release 1.1's run needed more than release 1.2's, and gives the fixes tried at global routing.

Open items:

- The bench list takes 48 s (base) and 56 s (final) in sign-off 17, and 64 s and 70 s in sign-off 19, with two
  sign-off runs side by side on this machine; the sign-off's bench check notes that over 40 s makes its gate-level
  and mutant runs slow.
- The pipeline model, with two miss entries, does not show an invalidation that never completes; the bench does.
  `make model` ran whole at 8 threads on the idle machine in 1,413 s, every configuration within the five minutes
  that a model may take, but `pipeline_prefetch` took 295 s: with fewer threads or other jobs it runs past the
  script's 300 s and fails. It was not cut down (Protocol models, section Results).
- Sign-off 17's `rtl` check in the final revision rests 10 of 60,633 compare points on 20,000 random cycles
  (`u_lane1.l2_pa[27]` and nine more); the base rests one, as below.

- The hold trim counts no delay for a buffer whose only load is a port: 96 hold buffers of the base and 25 of the
  final drove a port at global routing in layout run 33. Their ends held the margin on the extracted wires read after the trim, and
  sign-off's hold passed, but not by the trim's own estimate.
- The final revision's hold is +2.1 ps at FF in sign-offs 17 and 19, the smallest margin of either revision, where
  the flow's own timing after the trim gives +8.6 ps. Every one of its 17 ends under 5 ps at FF starts at an input
  port (11 `bus_in_data`, 3 `ats_cpl_pa`, 2 `bus_in_ctrl`, `rsp0_ready`). On the worst, `ats_cpl_pa[20]` through one
  `HB3xp67` to `u_miss_file.skid_pa[8]`, 6.5 ps separate the two figures: the port's reference register, which each
  timing run takes at its own mean clock arrival, comes 3.5 ps earlier in sign-off, and the capture clock 2.7 ps
  later. The trim's 8 ps margin counts 1.4 ps for the difference from sign-off, as measured when the trim was set;
  a larger margin for port ends has not been tried (sign-off 19's record).
- The base's placement setup fell from +38.5 to +2.8 ps because the placement stage's setup repair took back its
  first buffering round, which small changes of the netlist had made 5.5 to 7.5 ps worse, and then only resized cells
  (layout run 33, section The base's placement setup); the flow does not yet guard against that turn. Why the base's
  tree grew 40 ps at SS was not traced. A clock structure that gives the column and the reference register a longer
  common path was not built.
- Sign-off's `rtl` check rests one compare point a revision on 20,000 random cycles:
  `u_miss_file.active_grant_parity[0]` in the base and `active_grant_parity[1]` in the final (release 1.2:
  `active_grant_parity[1]` in both). The project's equivalence proof passes on both routed netlists but covers such a
  register only through the macro write data that it reaches, and runs that pair registers or mutate it ended
  undecided, so it does not prove the point alone.
- The thinnest cells (`xp33`, `xp25`, `xp2`) stay barred in synthesis: with thin cells from `xp5` up the final
  revision's router starts with 42% more violations and takes 355 s against 45 s, though it ends with none.
- Two mutants survive in both revisions, and the interface cannot reach either: bit 23 of the `FAULTS` counter,
  which the ring cannot preset (counters are read-only) and which takes over four million cycles to reach, and the
  main-ready reset register, whose only effect is that status bit 0 falls one cycle later, which the specification
  does not bound. The testbench document gives both.
- The final revision's bench folds its prefetch phases into its twelve runs, so its mutant figure at a release counts
  them; to stay within 40 seconds the random traffic with prefetch and parts of some sweeps were left out of that
  list, and run in CI instead.
- The final revision's bench keeps `read_prefetch_counters`: it reads three counters back to back where
  `read_counters` reads all ten one round trip at a time, so it is not a copy, and replacing it would shift every
  later stimulus.
- The miss file at depth 48 closes its loop at placement but not the rest of the design (run 29); neither revision
  uses it.

Releases 1.3 (commit c3bdefb, sign-off 14), 1.2 (commit 7afd444, sign-off 12), 1.1 (commit 330f59a, sign-off 10) and
1.0 (commit ba11613, sign-off 08) stay buildable from their commits, and their records stay in `runs/`.

`signoff/pending` is empty: both revisions pass sign-off 19.

## Targets and results

Figures are sign-off 17's, on layout run 35, which release 1.4's run held to; in brackets release 1.3's from sign-off 13
on layout run 33. A row that names one of the project's own checks gives that check's figure from the same layout.

| target | specification | `dtlb` 17 (1.3) | `dtlb_final` 17 (1.3) |
|---|---|---|---|
| lookups a cycle, hits to alternating banks | 2.0 | 2.0 (2.0) | 2.0 (2.0) |
| latency of an unheld hit | at most 8 cycles | 6 (6) | 6 (6) |
| ordered writes of one stream on one port, a cycle | at least 0.95 over 256 writes (goal) | 1.000 (1.000) | 1.000 (1.000) |
| bus latency | exactly 2 cycles | 2 (2) | 2 (2) |
| prefetch gain on a sequential stream | 24 to 31 cycles (goal) | -- | 28.0 (28.0) |
| invalidation, acceptance to `inv_cpl_valid` | within 1,000 cycles | 615 (--) | 615 (--) |
| cells, synthesised | at most 100,000 (planned 50,000) | 89,149 (91,291) | 96,765 (97,316) |
| die | 179.28 x 233.28 um, 41,822 to 41,823 um2 | 41,822.4 um2 | 41,822.4 um2 |
| setup, func, SS | 0 ps or better | +44.4 ps (+22.2) | +38.3 ps (+30.2) |
| hold, worst corner | 0 ps or better | +5.9 ps (+9.5) | +2.1 ps (+6.7) |
| clock latency, skew, port skew at SS | port registers within 30 ps | 362, 31.7, 12.8 ps (360, 40.8, 18.9) | 364, 46.4, 22.8 ps (355, 45.2, 16.6) |
| static IR drop | 2% a rail | 1.40% (1.50%) | 1.41% (1.41%) |
| power at the workload | -- | 113.7 mW (114.6) | 114.9 mW (116.1) |
| DRC, router violations | 0 | 0, 0 (0, 0) | 0, 0 (0, 0) |
| coverage, lines and branches | 90% | 99.5%, 98.4% (99.5%, 98.4%) | 99.6%, 98.5% (99.6%, 98.5%) |
| mutants caught, all and control | 85% and 70% | 93%, 100% (93%, 100%) | 93%, 100% (93%, 100%) |
| utilisation at the floorplan (floorplan check) | 48% base, near 52% final; the check holds 52% | 46.3% (46.9%) | 50.3% (50.6%) |
| placed east region density (floorplan check) | at most 65% | 57.7% (58.5%) | 63.1% (62.9%) |
| timing models against the block at SS, TT, FF (view check) | within 5 ps | every item passes | every item passes |
| port registers off the mean clock arrival at SS (clock report) | within 30 ps | 6.4 ps (17.8) | 17.3 ps (13.9) |
| SLVT share of cells (Vt check) | at most 35% | 0% | 0% |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| pins and outline | one for both revisions | frozen check passes against release 1.1 | frozen check passes against release 1.1 |
| scan shift through every chain (scan check) | every bit | 0 misses, 8 chains | 0 misses, 8 chains |

Layout run 35's power split is in the integration notes, and release 1.3's, with its hold buffers, in the Status
section above. The final revision's power counts the workload's own window, since its workload run goes on with the
prefetch phases. Release 1.3's figures are in sign-off 13's record, release 1.2's in sign-off 11's, release 1.1's in
sign-off 09's and release 1.0's in sign-off 08's.

## Building and checking

| command | what it does |
|---|---|
| `make synth floorplan place cts global-route route gds` | the layout, each stage from the saved database of the one before, into `build/dtlb/` |
| `make signoff` | both revisions' layouts side by side, then for each, two at a time, its hand-off views, the sign-off command's whole run of its configuration and the project's own checks on its layout; fails unless all pass (`SIGNOFF_REVISIONS=dtlb_final` takes one) |
| `make check-floorplan check-scan check-four-state check-vt report-clocks` | the project's own checks, each with a `-bad` twin that must fail |
| `make equivalence EQUIVALENCE_NETLIST=build/dtlb/final/dtlb.v EQUIVALENCE=build/equivalence/routed` | the equivalence proof of a netlist of the same synthesis against the RTL (the netlist after global placement by default, as CI runs it) |
| `make handoff check-views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF corrected against the block's own timing, netlist, SPEF, SDC) and their check |
| `make final-tree` | the final revision's sources in `build/dtlb_final/tree`, where `make -C build/dtlb_final/tree synth ...` builds it |
| `make final-edit`, `make final-patch` | the base and the final revision's sources side by side in `build/dtlb_final/edit`, and the patch in `eco/` written again from them after an edit |
| `make pictures unit-picture route-pictures` | the placed layout and its density map, the placed cells by unit over the regions with each unit's area by region, and the routed layout with its congestion map |
| `make report-hold`, `make hold-picture` | the FF hold paths by unit and class, each group's worst path taken apart, and the hold buffers by the ends that they serve (before the clock tree stage's hold repair unless `HOLD_DATABASE` names another database); and the routed layout's hold buffers over the floorplan |
| `make check-unloaded` | the check that each layout stage makes before it writes: no cell whose outputs drive nothing, spare cells aside (with a `-bad` twin) |
| `make check-unbuffered` | the check that each stage from global routing on makes before it writes: no switching port meets logic without a buffer, inverter or hold cell (with a `-bad` twin) |
| `make model`, `make model-same-port` | the protocol models, outside CI; the second runs the same-port rule alone and the rule as first written, which must fail |
| `make release-start`, `make eco-cones` | release 1.1 rebuilt from its commit, the start of `[frozen]`; and the size of a functional patch on its netlists (`make eco-cones-same` must find none on one netlist) |
| `bash .ci/run` | continuous integration, which is this repository's test command |

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the design off.
`signoff/dtlb.toml` and `signoff/dtlb_final.toml` configure it (the ECO levels' configurations run at commit 6720713), and `signoff/pending` is the one list of open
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
