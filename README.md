# Fretsaw-DTLB

Fretsaw-DTLB is the device TLB of one CXL x16 port of an inference accelerator, built as one flat hard block `dtlb`
in ASAP7 at 1.0 GHz. It translates the accelerator's requests through a 2,048-entry four-way array in eight
`fakeram_256x128` macros, fetches missing translations with PCIe ATS through a miss file of 24 entries, and releases
the responses in PCIe producer-consumer order for sixteen streams from 256 positions, whose payload lies in four
`fakeregfile_128x64` macros. It also carries the link layer's 512-bit read-data bus from the west edge to the east
edge through two register stages. The final revision `dtlb_final` adds sequential prefetch in the same outline and
pins; it is built from the base by the patch in `eco/`.

![base revision, routed](doc/images/dtlb_route.png)
![final revision, routed](doc/images/dtlb_final_route.png)

The pictures are the routed layouts that release 1.0 signed off, on the frozen outline of 174.96 x 228.96 um: the
base revision from layout run 22 (commit 6dda4f7) and the final revision from layout run 27 (commit b92a4cd), each
rebuilt byte for byte at commit ba11613 by sign-off 08. The array rows lie in the middle, the miss file west of them,
the release unit and the payload macros east of them. The floorplan document and the layout runs describe them.

## Status

Release 1.0 is commit ba11613. `make signoff SIGNOFF_FLAGS=--release` from a clean clone of it, with the locked
limits beside the clone, built both revisions, their hand-off views and view checks, and ran `signoff run --release`
on both configurations and the project's own checks on both layouts (sign-off 08):

| revision | sign-off (release bars, lock, record) | own checks | release 1.0 |
|---|---|---|---|
| `dtlb` | SIGNOFF PASS, 29 checks | every one passes | signed off |
| `dtlb_final` | SIGNOFF PASS, 30 checks, `[frozen]` pins and outline among them | the floorplan check misses (below); the rest pass | not signed off |

The base revision is signed off. The final revision passes the sign-off command at the locked limits in the same
outline and pins, but misses two of the project's own floorplan targets, so `make signoff` failed on it and release
1.0 delivers it as not signed off:

- Utilisation at the floorplan is 53.2% against the floorplan check's 52%, and the placed east region is 72.5% dense
  against 65% (the base reads 48.8% and 63.7%). The base grew with its closure RTL and the prefetch patch came out 12%
  over its planned area, and its logic lands in the release unit's region. Three attempts were measured: RTL cuts
  reach 52.7% (run 28); thin cells in synthesis reach 49.0% and route clean in both revisions, but leave the east
  region at 68.0%, change the signed-off base and would need both sign-offs again (run 30). The final revision routes
  with no violation and meets timing at this density.

Other open items:

- The same-port rule for ordered writes (design review, F5) is not implemented: ordered writes of one stream leave
  one every three cycles on one bank.
- Two mutants survive every run in both revisions: bit 23 of the `FAULTS` counter, which takes over four million
  cycles to reach, and the main-ready reset register, whose one-cycle delay the specification does not bound. The
  testbench document gives both. The round-robin phase that caught a third places its waiters in rows 0 to 7 only.
- Two of the final revision's mutants fail only its prefetch runs: stream 7's stored privileged bit and the probe
  register of bank 0 that never loads its PASID. Sign-off takes the prefetch runs as an extra bench, which does not
  count at a release, because the twelve base runs fill the design's own bench (at most twelve runs in 40 seconds).
  At a release the final's own runs catch 27 of 30 mutants and 19 of 20 in control logic.
- A 2 MB completion taken after an invalidation's acceptance, for a page outside the range of a region that the range
  meets, is stored as the 4 KB page that was asked for; the specification allows it, and whether a large translation
  should be judged at its own size there is open.
- The miss file at depth 48 closes its loop at placement but not the rest of the design (run 29); neither revision
  uses it.

Since the release, commits have added the bench's round-robin and stream-modes phases (each failed on the mutant
that it answers), corrected the floorplan check so that its placed half always runs, and added run records and
documents, and the round-robin phase runs on both banks. CI passed 6 of 6 at commit 55974c8; the release's sign-off
did not run these changes. Sign-off's function checks on the final revision at the same commit (design, bench,
coverage, mutants) passed: 18 runs, lines 99.6% and branches 98.5%, mutants 28 of 30 and 20 of 20 with the prefetch
runs.

`signoff/pending` lists the two floorplan items as rows of the project's own check.

## Targets and results

Figures are sign-off 08's, the release run of commit ba11613, on layout runs 22 (base) and 27 (final); its record
check found each within 2% of sign-offs 03 and 06, which recorded them. A row that names one of the project's own
checks gives that check's figure from the same run.

| target | specification | `dtlb` | `dtlb_final` |
|---|---|---|---|
| lookups a cycle, hits to alternating banks | 2.0 | 2.0 | 2.0 |
| latency of an unheld hit | at most 8 cycles | 6 | 6 |
| bus latency | exactly 2 cycles | 2 | 2 |
| prefetch gain on a sequential stream | 24 to 31 cycles (goal) | -- | 28.0 |
| cells, synthesised | at most 100,000 (planned 50,000) | 82,377 | 89,993 |
| die | 179.28 x 233.28 um, 41,822 to 41,823 um2 | 41,822.4 um2 | 41,822.4 um2 |
| setup, func, SS | 0 ps or better | +27.6 ps | +6.1 ps |
| hold, worst corner | 0 ps or better | +13.9 ps | +14.3 ps |
| clock latency, skew, port skew at SS | port registers within 30 ps | 347, 42.7, 22.3 ps | 342, 32.8, 14.2 ps |
| static IR drop | 2% a rail | 1.41% | 1.43% |
| power at the workload | -- | 112.9 mW | 116.3 mW |
| DRC, router violations | 0 | 0, 0 | 0, 0 |
| coverage, lines and branches | 90% | 99.5%, 98.4% | 99.6%, 98.5% |
| mutants caught, all and control | 85% and 70% | 90%, 100% | 87%, 95% |
| utilisation at the floorplan (floorplan check) | 48% base, near 52% final; the check holds 52% | 48.8% | 53.2%, over the check |
| placed east region density (floorplan check) | at most 65% | 63.7% | 72.5%, over the check |
| timing models against the block at SS, TT, FF (view check) | within 5 ps | every item passes | every item passes |
| port registers off the mean clock arrival (clock report) | within 30 ps | 14.7 ps | 10.5 ps |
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
