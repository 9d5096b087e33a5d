# Fretsaw-DTLB

Fretsaw-DTLB is the device TLB of one CXL x16 port of an inference accelerator, built as one flat hard block `dtlb`
in ASAP7 at 1.0 GHz. It translates the accelerator's requests through a 2,048-entry four-way array in eight
`fakeram_256x128` macros, fetches missing translations with PCIe ATS through a miss file of 24 entries, and releases
the responses in PCIe producer-consumer order for sixteen streams from 256 positions, whose payload lies in four
`fakeregfile_128x64` macros. It also carries the link layer's 512-bit read-data bus from the west edge to the east
edge through two register stages. The final revision `dtlb_final` adds sequential prefetch in the same outline and
pins; it is built from the base by the patch in `eco/`.

![routed layout on the frozen outline](doc/images/dtlb_route.png)

The picture is layout run 22 (commit 6dda4f7), the base revision as sign-off 03 judged it, on the frozen outline of
174.96 x 228.96 um: the array rows in the middle, the miss file west of them, the release unit and the payload macros
east of them. The floorplan document and the layout runs describe it.

## Status

Release 1.0 is not made. The base revision's `signoff run signoff/dtlb.toml --release` passed at commit f1ad736
(sign-off 07, 28 checks, its figures within 2% of the record); the final revision's release run has not been made,
and `make signoff` of both revisions together has not run once; its own checks would fail on the items below.

The base revision `dtlb` is signed off. `make signoff` from a clean clone of commit 281f3d7 gave SIGNOFF PASS for
`signoff/dtlb.toml` and passed the own checks that the target then ran: scan shift, four-state reset, Vt share, clock
report and floorplan (sign-off 03). The flow's later changes, the scan reorder's mended walk and the route stage's
repair round, rebuild its clock tree and routed files byte for byte. The hand-off view check, which the target now
runs too, fails on one input (below).

The final revision `dtlb_final` passes sign-off: `make signoff SIGNOFF_REVISIONS=dtlb_final` from a clean clone of
commit b92a4cd gave SIGNOFF PASS for `signoff/dtlb_final.toml`, the `[frozen]` check of its pins and outline against
the base's floorplan among its 28 checks (sign-off 06). The target itself failed on two of the project's own checks,
so the final revision is signed off by the sign-off command but not by `make signoff`.

Open items:

- The final revision's utilisation is 53.2% at the floorplan, over the floorplan check's 52%: the base grew from
  47.8% to 48.8% with its closure RTL, and the prefetch patch came out 12% over its planned area. No area has been cut.
- The SS timing model's setup budget for `ats_cpl_valid` lies 15.9 ps (base) and 13.6 ps (final) above the block's
  own, over the view check's 5 ps; the integration notes ask the top for 16 ps more on that input.
- Release 1.0: no `signoff run --release` of the final revision, and no single `make signoff` of both.
- The same-port rule for ordered writes (design review, F5) is not implemented: ordered writes of one stream leave
  one every three cycles on one bank.
- Surviving mutants of sign-off's runs: three of the base's 30, whose reasons the testbench document gives, and four
  of the final's 30, which were not read.
- A 2 MB completion taken after an invalidation's acceptance, for a page outside the range of a region that the range
  meets, is stored as the 4 KB page that was asked for; the specification allows it, and whether a large translation
  should be judged at its own size there is open.
- The lock was not compared in the clean clones of sign-offs 03 and 06, which had no locked limits beside them; CI's
  function run compares it.

`signoff/pending` lists the first two items, as rows of the project's own checks.

## Targets and results

Base figures are sign-off 03's (commit 281f3d7, layout run 22); final figures are sign-off 06's (commit b92a4cd,
layout run 27). A row that names one of the project's own checks gives that check's figure from the same run.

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
| mutants caught, all and control | 85% and 70% | 90%, 100% | 87%, 100% |
| utilisation at the floorplan (floorplan check) | 48% base, near 52% final; the check holds 52% | 48.8% | 53.2%, over the check |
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
| `make handoff check-views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and their check |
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
