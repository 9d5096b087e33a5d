Layout run 35: hold trim keeps a port's buffer
==============================================

Both revisions routed again from layout run 34's global-route database, with the hold trim of commit 02d3e7f: ``make
route gds`` at eight threads, both revisions side by side. Nothing before the route stage changed, so the stamps kept
run 34's synthesis, floorplan, placement, clock tree and global routing (the same sources, commit 43a3797's RTL).

Cause
-----

Sign-off 16 failed ``electrical`` on one port in each revision (``inv_req_valid`` in the base, ``inv_req_ready`` in
the final). The port buffer stage at global routing buffers a port only where one of its loads, or its driver, is not
a buffer, an inverter or a hold cell. Both ports met only a hold cell in the global-route database: ``inv_req_valid``
fed ``hold24101`` (``HB2xp67``) in the base, and ``hold29021`` (``HB1xp67``) drove ``inv_req_ready`` in the final.
The hold trim removes a chain's buffers from its end while the ends that it serves keep their margin, and it took
each of these chains whole, so the port met an AND gate, or was driven by a NOR gate, directly. In run 35's routed
databases both cells stand.

Fix
---

A chain that a port feeds, or that drives a port, keeps its head (``flow/hold_trim.tcl``). The head then stands
between the port and the logic, as a buffer does; only the buffers behind it are trimmed.

Report lines
------------

::

    base   hold trim: 1546 chains of 3723 hold buffers, 2115 to remove at a margin of 8.0 ps
    base   hold trim: worst hold slack 8.6 ps, worst setup slack 7.3 ps
    base   route eco: 3 cells added or resized
    final  hold trim: 1487 chains of 3282 hold buffers, 1409 to remove at a margin of 8.0 ps
    final  hold trim: worst hold slack 8.6 ps, worst setup slack 25.6 ps

Sign-off's ``electrical`` check alone (``--only electrical``, its own output folder) then passed 14 of 14 items in
each revision; its one failure was the pending row, which could go.

========================================= ============ ============ ============ ============
figure                                    run 34 base  run 35 base  run 34 final run 35 final
========================================= ============ ============ ============ ============
hold buffers removed by the trim          2,235        2,115        1,798        1,409
hold buffers left                         1,488        1,608        1,484        1,873
flow's setup at SS after repair (ps)      +27.9        +27.9        +25.6        +25.6
flow's hold at FF after repair (ps)       +7.0         +8.6         +4.1         +8.6
ports meeting logic unbuffered            1            0            1            0
========================================= ============ ============ ============ ============

The trim removed 120 fewer buffers in the base and 389 fewer in the final. Detailed routing took 57 s (base) and
93 s (final), the trim 32 and 33 s.

Not checked
-----------

- The trim still removes the whole of a chain whose head stands behind other logic, which needs no port buffer.
- No clean checkout rebuilt run 35 from synthesis; its upstream stages are run 34's, which came from the same sources.
