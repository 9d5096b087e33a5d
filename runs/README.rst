Layout runs
===========

Each run builds the netlist of its commit with ``make synth floorplan place cts global-route route gds``, eight
threads, in a clean checkout of that commit: runs 01 to 11 on the trial core of the floorplan document
(``FLOORPLAN_CORE`` of 174.528 x 226.8 um), runs 12 to 14 on the frozen outline. Slack is sign-off's where marked,
else the flow's own at the last stage reached (on extracted wires after routing), setup at SS and hold at FF. Area
is that of the standard cells, taps and macros, with the utilisation of the core.

============================== ======= ============ ========= ========= ========= ======== ========== ============ =====
run                            commit  stage        WNS (ps)  TNS (ns)  hold (ps) overflow violations area (um2)   DRC
============================== ======= ============ ========= ========= ========= ======== ========== ============ =====
01 macro clock load            9e996eb clock tree   -317      -106      +1        --       --         27,728 (70%) --
02 macro pin edges             9e996eb route        -318      -117      +1        0        2,443      27,433 (69%) --
03 track adjustment            9e996eb global route --        --        --        3,222    --         --           --
04 first routed layout         7da8941 GDS          -305 (1)  -63.9 (1) met (1)   0        0          27,460 (69%) --
05 core timing RTL             4ca3813 GDS          -34       -0.52     +9.1      0        0          27,083 (68%) --
06 skew bound, port buffers    ebbec25 GDS          -12.7 (1) -0.03 (1) met (1)   0        0          27,381 (69%) --
07 payload lag, reach          fa41b26 GDS          -80.6 (1) -5.49 (1) met (1)   0        0          28,522 (72%) --
08 run 07's settings, 06's RTL 9f3bb75 GDS          -33       -0.59     +5.2      0        0          27,619 (70%) --
09 timing-driven tree          837c0ce GDS          -30.2 (1) -0.48 (1) met (1)   0        0          28,323 (72%) --
10 tree without timing         a689a5c GDS          +16.6     0         +8.3      0        0          28,397 (72%) --
11 fences at the freeze        fb872ee clock tree   -74       -10.8     +11.3     --       --         --           --
12 frozen outline              c1f9c28 GDS          -50.7 (1) -0.91 (1) met (1)   0        0          27,900 (70%) 0 (2)
13 slew margin                 8876239 GDS          -71.9 (1) -1.46 (1) met (1)   0        0          27,912 (70%) --
14 fast port buffers           7787afd GDS          -53.8 (1) -0.85 (1) met (1)   0        0          27,912 (70%) --
15 port and reset registers    057d87a GDS          +34.9     0         +8.7      0        0          28,226 (70%) --
16 port registers              6f3a792 global route -12       -0.02     +15.0     --       --         28,136 (70%) --
17 scan order                  6f3a792 global route -2.2      -0.004    +12.8     --       --         27,732 (69%) --
18 early input clocks          6f3a792 global route -34       -0.19     +12.9     --       --         27,744 (69%) --
19 port registers, scan routed 6f3a792 GDS          -1.8 (1)  -0.003(1) met (1)   0        19         27,732 (69%) --
20 run 19's flow, new RTL      057d87a GDS          -37.9 (1) -0.21 (1) met (1)   0        0          27,915 (70%) --
21 power grid                  6f3a792 GDS          -3.4      --        --        0        0          --           --
22 integrated flow             6dda4f7 GDS          +27.6 (3) 0 (3)     +13.9 (3) 0        0          27,910 (70%) 0 (3)
23 final revision              6dda4f7 GDS          -13.2     -0.02     +14.2     0        0          29,425 (73%) --
24 final, compares in L2       9d6cf95 GDS          +16.0     0         +8.9      0        0          29,243 (73%) --
25 final, scan reorder mended  1d7513d GDS          +10.7     0         +12.1     0        0          29,309 (73%) --
26 final, prefetch denial      2d53a3f GDS          -19.5     -0.14     +15.0     0        0          29,214 (73%) --
27 route repair round          b92a4cd GDS          +6.1 (4)  0 (4)     +14.3 (4) 0        0          29,214 (73%) 0 (4)
28 final area attempts         a489273 placement    +35.0 (5) 0 (5)     --        --       --         26,962 (67%) --
29 final at depth 48           6523035 placement    -48.4     -2.47     --        --       --         --           --
30 thin cells, base            657f031 route        +2.9      0         +11.2     0        0          --           --
30 thin cells, final           657f031 route        +19.5     0         +15.1     0        0          --           --
31 release 1.1 flow, base      55d0338 GDS          +42.5 (6) 0 (6)     +14.2 (6) 0        0          27,153 (68%) 0 (6)
31 release 1.1 flow, final     55d0338 GDS          +13.3 (6) 0 (6)     +11.9 (6) 0        0          28,477 (71%) 0 (6)
32 same-port rule, base        45948bc GDS          +38.9 (7) 0 (7)     +12.0 (7) 0        0          27,647 (69%) 0 (7)
32 same-port rule, final       45948bc GDS          +24.5 (7) 0 (7)     +12.3 (7) 0        0          28,920 (72%) 0 (7)
33 hold by cause, base         eb05e03 GDS          +22.2 (8) 0 (8)     +9.5 (8)  0        0          27,513 (69%) 0 (8)
33 hold by cause, final        eb05e03 GDS          +30.2 (8) 0 (8)     +6.7 (8)  0        0          28,602 (71%) 0 (8)
34 repaired RTL, base          43a3797 GDS          +47.4 (9) 0 (9)     +3.9 (9)  0        0          --           --
34 repaired RTL, final         43a3797 GDS          +38.3 (9) 0 (9)     +2.5 (9)  0        0          --           --
35 port heads kept, base       02d3e7f GDS          +44.4(10) 0 (10)    +5.9 (10) 0        0          --           0(10)
35 port heads kept, final      02d3e7f GDS          +38.3(10) 0 (10)    +2.1 (10) 0        0          --           0(10)
============================== ======= ============ ========= ========= ========= ======== ========== ============ =====

(1) sign-off, ``--only slack,electrical,clocks`` (run 14 without clocks), setup in the functional mode at SS; hold met
in both modes at every corner. Violations are the detailed router's; hold is the worst at FF. The clocks check passed on
run 13 (latency 331 ps, skew 44 ps, port skew 21 ps at SS, clock slew 22 ps at TT), ended in an error on run 12 after
its 60 minutes, and was stopped before its end on runs 04, 06, 07 and 09. (2) DRC is sign-off's count of violations in
the windows that its deck ran (sign-off 01 on run 12's first route: 87 of 432 windows); ``--`` where sign-off's DRC did
not run. (3) Sign-off 03, the whole run, on run 22's layout rebuilt from a clean checkout; sign-off 08, the release run,
gave the same figures for runs 22 and 27. (4) Sign-off 06, the whole run; the flow's own figures after its repair round
were +4.5 ps and +15.0 ps. (5) The best of run 28's six builds of the final revision, its two RTL cuts together, at four
threads; its record gives the rest. (6) Sign-off 09, the record runs; the flow's own figures after its repair round
were +25.6 and +15.2 ps (base) and +25.2 and +13.5 ps (final). (7) Sign-off 11, the record runs, with ``[frozen]`` pins
and outline passing against release 1.1's floorplan; the flow's own figures after its repair round were +31.1 and
+13.4 ps (base) and +23.6 and +13.9 ps (final). (8) Sign-off 13, the record runs, ``[frozen]`` passing, which sign-off 14, the release run, held to; the flow's own
figures after its hold trim and repair round were +19.4 and +9.6 ps (base) and +27.9 and +8.1 ps (final). Runs 16 to 21 ran with four threads, on flow changes not yet committed when they
ran, which landed later with run 22's flow: runs 16, 17, 19 and 20 the port registers, the scan order and the shared
timing report, run 21 the power grid; run 18's early input clocks were not kept, and run 22 keeps only the output
registers beside their pins. Runs 19 and 20 took sign-off's ``--only slack,electrical``. (9) Sign-off 16, the record
run, which failed ``electrical`` on one unbuffered port; the flow's own figures after its repair round were +27.9 and
+7.0 ps (base) and +25.6 and +4.1 ps (final). (10) Sign-off 17, the record run, from a clean clone of commit 7fc485b,
which passes in both revisions; run 35 took run 34's database up to global routing and routed it again with the
hold trim of 02d3e7f, and the clean clone's rebuild from synthesis gave the same DEF byte for byte. The flow's own
figures after its repair round were +27.9 and +8.6 ps (base) and +25.6 and +8.6 ps (final).

Runs 01 to 03 ran the RTL of commit 9e996eb with the flow as it stood before commit 7da8941, and run 04 the same RTL
with the flow of 7da8941. The later runs took the RTL of their commits from synthesis: 3fca2bd's retimed core in run
05, also the main-ready register of 1829466 in run 06, 1f0dc28's invalidation and miss-file changes in run 07,
c750004's release, ingress and invalidation changes in run 09, fbbe5a5's in run 10, and the frozen RTL of e81ca7c
(miss-file depth 24) with the frozen floorplan from run 11 on. Run 08 checked the RTL of run 06 out over the flow of
9f3bb75, and runs 13 and 14 took run 12's database after the clock tree. The flow's own setup slack after routing
stood 8 ps below sign-off's in run 06 and 2 ps above it in run 13, and its hold 4 ps above sign-off's in run 13.

Records
-------

- Run 01: macro clock pins on the tree's own nets
- Run 02: router violations at the payload macros' pins
- Run 03: a quarter of the tracks held back at global routing
- Run 04: the first routed layout
- Run 05: the core timing RTL, tree unbounded
- Run 06: skew bound and port buffers
- Run 07: payload macro lag and closing the ends within reach
- Run 08: the two settings of run 07 on run 06's netlist
- Run 09: the timing-driven tree on a netlist that nearly meets
- Run 10: the tree built without timing, port registers on buffers of their own
- Run 11: the clock tree against the fences of the frozen floorplan
- Run 12: the frozen netlist on the frozen outline
- Run 13: slew and load repaired with a margin at global routing
- Run 14: port buffers of the low threshold
- Run 15: port registers, reset registers and range copies
- Run 16: output and input registers beside their pins
- Run 17: scan chains in the order of the clock tree
- Run 18: clock derate and the depth of the tree
- Run 19: port registers and scan order routed
- Run 20: the flow of run 19 on the RTL of commit 057d87a
- Run 21: the power grid at the payload column
- Run 22: output registers, scan order, grid and strip together
- Run 23: the final revision on run 22's flow
- Run 24: the final revision with its stream compares in L2
- Run 25: the final revision with the scan reorder mended
- Run 26: the final revision with the prefetch denial left unstored
- Run 27: a repair round on the routed layout
- Run 28: three attempts at the final revision's area
- Run 29: the final revision's miss-file loop at depth 48
- Run 30: thin cells in synthesis, both revisions routed
- Run 31: thin cells, the strip split at way 1, clock gates legalized with the tree (release 1.1's flow)
- Run 32: the same-port rule, its patch counted and both revisions laid out again from the frozen floorplan (release
  1.2's layouts, and the plain flow's record for the next derivative)
- Run 33: hold repair by cause, the hold trim and the spare cells, both revisions laid out again (release 1.3's
  layouts)
- Run 34: the repaired RTL laid out again; its record is sign-off 16's, which failed ``electrical`` on one port
- Run 35: the hold trim keeps a port's buffer (layouts of the repaired RTL)

Sign-off runs
-------------

- Sign-off 01: the first whole run, on run 12's first detailed route
- Sign-off 02: a whole run on layout run 15, ended by the machine
- Sign-off 03: the base revision passes, on the layout of run 22
- Sign-off 04: the final revision's netlist differs from its synthesis, on the layout of run 24
- Sign-off 05: the final revision misses slew on one scan-enable net, on the layout of run 25
- Sign-off 06: the final revision passes, on the layout of run 27
- Sign-off 07: the base revision's release run passes, on the layout of run 22
- Sign-off 08: release 1.0, both revisions' release runs from one ``make signoff``, on the layouts of runs 22 and 27
- Sign-off 09: release 1.1's figures recorded, both revisions, on the layouts of run 31
- Sign-off 10: release 1.1, both revisions' release runs from one ``make signoff``, on the layouts of run 31
- Sign-off 11: release 1.2's figures recorded, both revisions, on the layouts of run 32, with ``[frozen]`` pins and
  outline against release 1.1
- Sign-off 12: release 1.2, both revisions' release runs from one ``make signoff``, on the layouts of run 32
- Sign-off 13: release 1.3's figures recorded, both revisions, on the layouts of run 33
- Sign-off 14: release 1.3, both revisions' release runs from one ``make signoff``, on the layouts of run 33
- Sign-off 15: ECO 1's levels in this repository, on release 1.3's layouts, not a release run
- Sign-off 16: the repaired RTL's figures recorded, both revisions, on the layouts of run 34; both fail ``electrical``
- Sign-off 17: the repaired RTL signed off and its figures recorded, both revisions, on the layouts of run 35, from
  a clean clone
- Sign-off 18: release run at commit a641e3c, stopped when a layout run beside it took the memory of its router
- Sign-off 19: release 1.4, both revisions' release runs from one ``make signoff``, on the layouts of run 35

``signoff.csv`` holds the figures that sign-off's ``--record`` wrote in sign-off 17 (release 1.3's were sign-off 13's, which its commit c3bdefb keeps), each by
``make signoff SIGNOFF_FLAGS=--record``, against which its record check holds later runs; release 1.2's were sign-off 11's, which its commit 7afd444 keeps,
release 1.1's sign-off 09's, which its commit 330f59a keeps,
and release 1.0's sign-offs 03 (``dtlb``) and 06 (``dtlb_final``), which its commit ba11613 keeps.
