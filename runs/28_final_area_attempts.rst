Run 28: three attempts at the final revision's area
====================================================

The floorplan check holds utilisation at the floorplan to 52%, and the final revision reads 53.2%: 14,750 um2 of
standard cells and taps where 52% of the 27,700 um2 beside the macros allows 14,404 um2, so 346 um2 too many. Each
attempt below was built on the final revision's tree of commit a489273 with ``make -C build/dtlb_final/tree synth
floorplan place check-floorplan``, at four threads in a scratch clone, so placed slack is not comparable with the
eight-thread layout runs; the baseline row is the same flow on the committed patch. Every RTL change passed all 18
bench runs of the final revision, with the prefetch gain still 28 cycles.

Attempts
--------

1. The invalidation range carried as its 6-bit size instead of a 52-bit mask. The unit kept the mask, a function of
   the size alone, in five copies (its own and one beside each compare in the release unit, the miss file and both
   lanes); each copy now holds the size and decodes the mask where it compares. Every compare is gated by the range
   being active, which starts at least four cycles after the acceptance, and the size changes only at the acceptance.
   236 flip-flops fewer.
2. Compares narrowed to the bits that can differ. A request goes to the lane of its ``va[12]``, so lane ``b``'s page
   bit 0 is always ``b`` and the prefetch unit stores and compares the rest; a waiting position's miss entry and the
   wake-up record's entry lie below ``MISS_DEPTH``, so the release unit's 256 compares take five bits. Neither
   invariant has a proof or an assertion; the bench is the only evidence.
3. Synthesis allowed thin cells (the ``xp`` kinds), which the synthesis script bars because they crowd the pins: all
   of them (3), or those from ``xp5`` up (3b). This changes both revisions.

Results
-------

================ ======= ============ ========= ================ ============== =============
build            cells   cells and    floorplan placed setup at  placed         bench
                         taps (um2)   util.     SS, WNS / TNS    util. / east
                                                                 density
================ ======= ============ ========= ================ ============== =============
baseline         90,005  14,750       53.2%     +20.2 / 0 ps     56.8% / 72.5%  18 of 18
1                89,581  14,664       52.9%     +35.9 / 0 ps     not run        18 of 18
2                89,370  14,690       53.0%     +19.1 / 0 ps     56.5% / 71.0%  18 of 18
1 and 2          89,241  14,603       52.7%     +35.0 / 0 ps     56.3% / 70.8%  18 of 18
3                91,588  13,286       48.0%     -165.5 / -6.06   52.8% / 66.3%  RTL unchanged
3b               93,008  13,574       49.0%     +36.9 / 0 ps     53.4% / 68.0%  RTL unchanged
================ ======= ============ ========= ================ ============== =============

Report lines of the two closest builds::

    1 and 2   utilisation                                  52.7 %        <= 52 % MISS
              east density (10981 of 15508 um2)            70.8 %      <= 65.0 % MISS
    3b        utilisation                                  49.0 %        <= 52 % pass
              east density (10540 of 15508 um2)            68.0 %      <= 65.0 % MISS

The RTL cuts together leave 199 um2, 0.7 points, over the limit, and no build brings the placed east region under its
65%. Only the thin cells from ``xp5`` up reach the utilisation, and at placement they even gained setup slack; they
change the base revision too, and what they do to routing, where the synthesis script's reason for barring them lies,
was not run. Neither revision was changed: the release takes the final revision at 53.2% and 72.5%, both listed as
open, and the next revision's candidates are attempts 1 and 2 in the patch and 3b with a routed layout of both
revisions.

East region
-----------

The final revision's placed cells east of x = 120 um, against the base's, both as layout run 27 and run 22 place them
(rebuilt at commit b404187): the prefetch unit puts 584 um2 there (and 449 um2 in the middle), the release unit grows
by 371 um2 with its replay stream, the ingress by 129 um2 and repair buffers by 76 um2. A fence that kept the prefetch
unit out of the east region would leave it near 69%, so the region's 65% needs the floorplan's east region widened or
release logic moved as well; neither was tried.

Unchecked
---------

Routing, clock tree, hold, IR drop, equivalence and the scan check of every attempt; the base revision under 3 and 3b;
the placed density of attempt 1 alone. The netlist also holds 719 flip-flops that copy another one to keep wires
short (range copies, copies of the lookup key, the prefetch unit's stream copies, ingress and reset copies), about
262 um2; removing them was not tried, since they were added for timing.
