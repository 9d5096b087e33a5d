# Fretsaw-DTLB

Fretsaw-DTLB is the device TLB of one CXL x16 port of an inference accelerator, built as one flat hard block `dtlb`
in ASAP7 at 1.0 GHz. It translates the accelerator's requests through a 2,048-entry four-way array in eight
`fakeram_256x128` macros, fetches missing translations with PCIe ATS through a miss file of 24 entries, and releases
the responses in PCIe producer-consumer order for sixteen streams from 256 positions, whose payload lies in four
`fakeregfile_128x64` macros. It also carries the link layer's 512-bit read-data bus from the west edge to the east
edge through two register stages. A final revision `dtlb_final` with sequential prefetch is to follow in the same
outline and pins.

![routed layout on the frozen outline](doc/images/dtlb_route.png)

The picture is the routed frozen design of run 12 (commits 52a4106 and c1f9c28) on the frozen outline of
174.96 x 228.96 um: the array rows in the middle, the miss file west of them, the release unit and the payload macros
east of them. `doc/floorplan.rst` and `runs/` describe it.

The design is not signed off. The RTL is frozen (commit 7328a7f at miss-file depth 24). The testbench, coverage,
mutant, equivalence and RTL checks pass, and CI passes on a fresh clone in about 17 minutes. The first whole sign-off
run (`runs/signoff_01_first_whole_run.rst`) failed setup by 51 ps, output setup by 34 ps, slew on 16 pins, static
IR drop (2.3% and 2.7% against 2%), the reset crossing into clock-gate enables, and LVS and routing on one router
short; its timing audit (sdc, exceptions, clocks, constrained) timed out, and gatesim, DRC and mutants passed. Those
items stand in `signoff/pending`, the one list of open items. The later layout run 13 closed the short, slew and clock
checks in its own `--only slack,electrical,clocks` run, with setup at -72 ps.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| lookups a cycle, hits to alternating banks | 2.0 | 2.0 | bench workload run, commit 5943be2 |
| latency of an unheld hit | at most 8 cycles | 6 | bench workload run, commit 5943be2 |
| bus latency | exactly 2 cycles | 2 | bench workload run, commit 5943be2 |
| cells | planned 50,000, at most 150,000 synthesised | 80,638 | synthesis at depth 24, commit 7328a7f |
| utilisation on the frozen outline | 48% | 47.8% | floorplan check, commit 7328a7f |
| placed setup at SS, func | within about 5% of 1.0 ns | -34.5 ps, TNS -43.7 ps | placement, commit 7328a7f |
| routed setup at SS, func (sign-off) | 0 ps or better | -51 ps, 49 ends, TNS -0.93 ns | sign-off 01, frozen design |
| hold at SS and FF (sign-off) | 0 ps or better | met in both modes | sign-off 01 |
| port registers from the mean clock arrival | within 30 ps | 14 ps (SS), 9 ps (FF) | run 06, clock report |
| SLVT share of cells | at most 35% | 0% | Vt check on the routed netlist of commit 1f0dc28 |
| signal layers | M1 to M7 | M7 at most | floorplan check |
| static IR drop | 2% a rail | 2.32% VDD, 2.68% VSS | sign-off 01 |
| coverage, lines and branches | 90% | 99.5%, 98.4% | sign-off coverage, commit 5943be2 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off mutants, commit 5943be2 |

## Building and checking

| command | what it does |
|---|---|
| `make synth floorplan place cts global-route route gds` | the layout, each stage from the saved database of the one before, into `build/dtlb/` |
| `make check-floorplan check-scan check-four-state check-vt report-clocks` | the project's own checks, each with a `-bad` twin that must fail |
| `make model` | the protocol models, outside CI |
| `bash .ci/run` | continuous integration, which is this repository's test command |
| `signoff run signoff/dtlb.toml` | sign-off, a whole run of about an hour |

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the design off. Synthesis,
layout, simulation and equivalence run on the tools that `tools/README.rst` names with their versions, and nothing
outside `tools/` names them. `build/` is made by the build.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: targets, units, pipeline, memories, budgets, area and outline |
| `doc/interface.rst` | ports, registers and the behaviour at them, from which the testbench is written |
| `doc/microarchitecture.rst` | how the RTL implements the interface |
| `doc/ring_node.rst` | the ring node's transfers, resets and crossings |
| `doc/floorplan.rst` | floorplan, pins, power grid, scan, clock tree, routing and CI |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/protocol_models.rst` | the protocol models and what they found |
| `doc/checks.rst` | the project's own checks |
| `doc/integration.rst` | pins, clocks, resets, budgets, supplies and views for the chip's integrator |
| `tb/README.rst` | the testbench's runs and surviving mutants |
| `runs/README.rst` | the table of layout runs and their records |
