Sign-off 13: release 1.3's figures recorded
===========================================

``make signoff SIGNOFF_FLAGS=--record`` in this repository on layout run 33 (commit eb05e03), both revisions: for
each its hand-off views and view check, ``signoff run signoff/NAME.toml -j 4 --record``, and the project's own
checks on its routed layout. The run was not from a clean clone and not beside the locked limits' own copy, and
``--record`` wrote the figures to ``runs/signoff.csv`` instead of comparing them.

Both revisions ended ``SIGNOFF PASS`` with 29 checks passed (not applicable: antenna, rebuilt, levels, faults,
record), the view check passed, and every own check passed: scan, four-state, Vt share, clock report, floorplan. The
machine that ran it was replaced before its logs were copied, so this record keeps no report lines of its own; the
figures below are those that ``--record`` wrote and the checks' closing lines as read at the time. Sign-off 14, the
release run, built the same layouts again and gives the report lines and what is marked not kept here.

Figures
-------

Release 1.2's (sign-off 11, layout run 32) in brackets.

================================================= ============================== ==============================
figure                                            ``dtlb``                       ``dtlb_final``
================================================= ============================== ==============================
setup, func, SS                                   +22.2 ps (+38.9)               +30.2 ps (+24.5)
hold, worst corner (FF)                           +9.5 ps (+12.0)                +6.7 ps (+12.3)
clock latency, skew, port skew at SS              360, 40.8, 18.9 ps             355, 45.2, 16.6 ps
                                                  (320, 41.0, 13.5)              (344, 46.6, 15.5)
static IR drop                                    1.50% (1.40%)                  1.41% (1.41%)
power, all                                        114.55 mW (114.93)             116.11 mW (117.09)
power, macros                                     79.26 mW (79.17)               79.14 mW (79.14)
power, clock                                      8.61 mW (8.16)                 9.01 mW (8.95)
power, logic                                      25.08 mW (26.00)               26.36 mW (27.40)
power, leakage                                    1.60 mW (1.60)                 1.60 mW (1.60)
cells, synthesised                                91,291 (91,291)                97,316 (97,316)
cell area, placed and routed                      14,920.7 um2 (15,054.8)        16,009.9 um2 (16,327.7)
ordered writes a cycle (goal 0.95 to 1.0)         1.000 (1.000)                  1.000 (1.000)
prefetch gain (goal 24 to 31 cycles)              --                             28.0 (28.0)
coverage, lines and branches                      99.5%, 98.4%                   99.6%, 98.5%
mutants caught, all and control                   93%, 100%                      93%, 100%
DRC, router violations                            0, 0                           0, 0
================================================= ============================== ==============================

Hold buffers, their power and their area, by ``make report-hold`` on the routed layouts and sign-off's power report
of the workload, each buffer's instance power summed:

================================================= ============================== ==============================
hold buffers                                      ``dtlb``                       ``dtlb_final``
================================================= ============================== ==============================
all                                               1,531 (3,622)                  1,732 (5,095)
bus stage 1 column                                1,142 (2,239)                  1,185 (2,464)
scan inputs                                       17 (143)                       15 (213)
macro inputs (clock report)                       8 (24)                         not kept (60)
power at the workload                             0.258 mW (1.073)               0.256 mW (1.332)
cell area                                         122.5 um2 (303.9)              132.3 um2 (427.2)
================================================= ============================== ==============================

The logic power fell by 0.92 and 1.04 mW, and the hold buffers' own power by 0.82 and 1.08 mW; the clock power rose
by 0.45 and 0.06 mW, with the base's tree deeper (latency 360 against 320 ps; layout run 33 says what was and was not
traced). The 400 spare cells of each revision take 42.2 um2 and draw about 44 uW at the workload, nearly all in the
36 flip-flops' clock pins, with about 40 nW of leakage; they are inside the figures above.

``[frozen]`` passed in both, on pins and outline against release 1.1's base floorplan. The rtl check noted one compare
point in each revision as resting on 20,000 random cycles, not a proof (a note, not a failure): in the base
``u_miss_file.active_grant_parity[0]``; the final's was not kept. The mutants that survive are the
same two in both revisions as in release 1.2: bit 23 of ``FAULTS`` and the main-ready reset register.

The project's own equivalence run (``make equivalence`` with ``EQUIVALENCE_NETLIST`` on each routed netlist) ended
``EQUIVALENT`` on both; the routed netlist holds 36 stores more than the RTL, its spare flip-flops (18,585 against
18,549 in the base).
