Run 02: router violations at the payload macros' pins
=====================================================

RTL of commit 9e996eb, flow of the routing stage before commit 7da8941. Global routing without a layer adjustment,
no overflow.

Cause
-----

The payload macros' signal pins are squares of 0.024 um on M4 at the macro's west edge, every 0.144 um, and the
macro's own M4 supply stripes start 0.024 um behind them. The router entered the pins with vias from M5 and
widened the M4 under them 0.06 um into the macro, onto the supply stripes: shorts, end-of-line and spacing
violations against VDD, VSS and the macro's obstruction. The rest lay on M6 over way 3 of each row, where the
east region's wires cross the field.

Fix
---

A blockage of V4 over the 0.1 um strip of each macro's pin edge keeps vias off the pins, so the router enters them
along M4 from outside. The blockages exist only while the router runs and are removed before the files are
written.

Report lines
------------

::

    before  [WARNING DRT-9910] 2443 violations are left after 4 rounds; this layout does not close.
            Violations left: 514 Metal Spacing on M4, 465 Short on M6, 416 Lef58SpacingEndOfLine on M4, 329 Short on M4
            Short net:u_release._06379_ net:VSS 162.3720 10.8480 162.4080 10.8720
    after   [INFO DRT-0199]   Number of violations = 0.
            [INFO LPN-0001] detailed_route: wall 914.49 s, cpu 2600.45 s, peak 2797 MB

Before and after
----------------

============================================ ============ ============
figure                                       before       after
============================================ ============ ============
violations at the payload pin edges          1,500        0
violations on M6 over way 3 of both rows     about 600    0
violations in all                            2,443        0
rounds of the router                         4            about 20
detailed routing                             146 s        914 s
============================================ ============ ============

Failed or unchecked
-------------------

The run after the fix also had the macro clock buffers of run 01, so its global routes differ a little. The same
pin geometry stands at the array macros (pins every 0.288 um); their 38 violations went with the same blockage. The
macros' supply stripes within 0.024 um of their pins are the kit's abstract and were not changed.
