Run 21: the power grid at the payload column
============================================

The frozen netlist of run 13 from the floorplan to GDS with the power grid of this run, four threads, then
``signoff run signoff/dtlb.toml --only power,ir`` and ``--only routing`` on it.

Cause
-----

Sign-off 01 read a static drop of 2.33% on VDD at ``u_release.u_payload_b0_h1`` and 2.68% on VSS at
``u_release.u_payload_b1_h0``, against 2% on each rail; ``--only power,ir`` on run 13 gave the same figures. The
voltage reports hold pin voltages only, so the currents of each segment were read from the current reports. Two causes
add up:

- The M9 pitch of 21.6 um puts the last pair 15 um inside the east edge, so the payload column and the logic east of
  it draw their current along M8 from the west: 6.1 mA over about 4.8 um of M8 to the worst VDD macro, about 7 mV.
  Cells at the east edge dropped 11.6 mV on VDD and 14.8 mV on VSS, those beside the last M9 pin about 2 mV.
- Each payload macro draws 5.5 mW through one M7 pair, short M6 straps, two-cut V5 vias and three M5 straps a rail
  onto its M4 pins, 4 to 5 mV more than the logic beside it.

Fix
---

``flow/power.tcl`` adds a ninth M9 pair over the payload column (VSS on the macros' M7 VSS strap, VDD east of it) and
puts the M5 straps over the payload macros at 1.35 um instead of 2.7 um. M8 and M9 carry no signals; the M5 straps
take 0.5% of M5's capacity at global routing.

Report lines
------------

::

    FAIL  ir           0 of 2 items passed, 1344 s                                (run 13)
            fail drop/VDD: 2.3251 % (at most 2), 16.3 mV at u_release.u_payload_b0_h1.u_macro (166.936, 161.664)
            fail drop/VSS: 2.6801 % (at most 2), 18.8 mV at u_release.u_payload_b1_h0.u_macro (166.936, 27.36)
    drop/VDD: 1.40 % (9.81 mV), drop/VSS: 1.29 % (9.04 mV)                        (run 21)

Before and after
----------------

============================================ ============================== ==============================
figure                                       run 13                         run 21
============================================ ============================== ==============================
power, sustained workload                    110.84 mW                      110.98 mW
VDD drop                                     2.33% (16.3 mV)                1.40% (9.8 mV)
VSS drop                                     2.68% (18.8 mV)                1.29% (9.0 mV)
global-route overflow, router violations     0, 0                           0, 0
============================================ ============================== ==============================

An intermediate grid with the pair 2 um inside the east edge, without the denser M5, read 1.88% and 1.89% on run
13's wires; with the denser M5, 1.70% and 1.75%.

Failed or unchecked
-------------------

The power and ir figures of run 21 come from run 15's wires with only the grid rebuilt, which matched run 21's DEF in
components, signal nets and supply nets; drc, lvs, slack, electrical and clocks were not run on it. The flow of run
21 includes the low-threshold port buffers of run 14, so its timing is not compared here. The machine ran at a load
of 15 to 41 during these runs, so their times (power and ir 1,347 s on run 13) are long.
