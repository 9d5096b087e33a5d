Run 30: thin cells in synthesis, both revisions routed
=======================================================

Run 28's attempt 3b let synthesis use the thin cells from ``xp5`` up (``tools/synth.tcl`` then bars only ``*xp33*``,
``*xp25*`` and ``*xp2*`` of them) and was the one build to reach the floorplan check's 52%, at placement. The
synthesis script bars thin cells because they crowd the pins, which only routing shows, and the change reaches the
base revision too. This run took commit 657f031 with that one line changed in a scratch clone and built both revisions
through ``make synth floorplan place cts global-route route`` and ``check-floorplan``, at eight threads, beside sign-off
08's run of the final revision.

Report lines
------------

::

    base    route: 0 violations left
            route eco: 0 pins over their slew limit on the extracted wires, worst setup slack 2.9 ps
            utilisation                                          45.2 %        <= 52 % pass
            east density (9279 of 15508 um2)                     59.8 %      <= 65.0 % pass
    final   route: 0 violations left
            route eco: 0 pins over their slew limit on the extracted wires, worst setup slack 19.5 ps
            utilisation                                          49.0 %        <= 52 % pass
            east density (10540 of 15508 um2)                    68.0 %      <= 65.0 % MISS

Results
-------

The flow's own figures: setup at SS and hold at FF on extracted wires, congestion at global routing.

==================================== =============== =============== =============== ===============
figure                               base, run 22    base, thin      final, run 27   final, thin
==================================== =============== =============== =============== ===============
cells after synthesis                82,389          86,490          90,005          93,008
cell area after synthesis (um2)      24,109          23,108          25,224          24,048
utilisation at the floorplan         48.8%           45.2%           53.2%           49.0%
placed east region density           63.7%           59.8%           72.5%           68.0%
placed setup WNS                     +46.4 ps        +36.8 ps        +20.2 ps        +36.9 ps
bins over their free tracks          58              146             222             290
router violations                    0               0               0               0
routed setup WNS                     +18.2 ps        +2.9 ps         +4.5 ps (1)     +19.5 ps
routed hold WNS                      +13.9 ps        +11.2 ps        +15.0 ps        +15.1 ps
==================================== =============== =============== =============== ===============

(1) After the route stage's repair round; run 27 routed at -19.5 ps before it. The thin builds needed no repair round.

Thin cells take the final revision under 52% and route clean in both revisions, with the final's setup slack up by
15 ps and the base's down by 15 ps, and more bins over their tracks at global routing (146 against 58 in the base). The final's placed east region stays
over its 65%, so the floorplan check would still miss there. Adopting them changes the signed-off base, and needs both
revisions' sign-off again; neither was changed for release 1.0.

Unchecked
---------

Sign-off of either thin build (its DRC, slew, clocks, IR drop, equivalence), the scan and four-state checks, and the
bench on the thin netlists; the congestion map was not read.
