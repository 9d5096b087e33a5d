Run 25: the final revision with the scan reorder mended
=======================================================

``make final-tree`` at commit 1d7513d, then ``make synth floorplan place cts global-route route gds`` in
``build/dtlb_final/tree`` from an empty build folder, at the Makefile's eight threads, so that ``make signoff`` in a
clean checkout builds the same layout.

Cause
-----

Sign-off 04 found run 24's routed netlist unequal to its synthesis in 12 registers: the scan reorder had moved a
repair buffer with functional loads onto another flip-flop. Commits 01762cf and 1d7513d mend the walk and make the
stage prove that no functional input changed its source.

Check on the base
-----------------

The mended clock tree stage, run on sign-off 03's placed base in its clone, wrote a database byte for byte equal to
sign-off 03's (sha256 80c98140...), so the later stages were not run again and sign-off 03 judged the layout that the
mended flow builds.

Report lines
------------

::

    cells 89122
    registers 19213
    worst slack max 39.18                                                                (placement)
    scan reorder: 135 buffers on the old links removed, 2468 of 19195 links between two clock nets
    congestion: 235 of 2173 bins of 4.32 um ask for more than their free tracks on M2 to M7
    worst slack max -0.44                                                                (global route, repaired)
    route: 0 violations left
    worst slack max 10.66
    worst slack min 12.07

Before and after
----------------

The flow's own figures at SS for setup and FF for hold.

============================================ ============== ==============
figure                                       run 24         run 25
============================================ ============== ==============
threads                                      4              8
WNS at placement (ideal clocks)              +39.2          +39.2
bins over their free tracks                  254            235
WNS after global routing and repair          -0.8           -0.4
router violations                            0              0
WNS, TNS after routing                       +16.0, 0       +10.7, 0
hold WNS after routing                       +8.9           +12.1
design area, utilisation                     29,243, 73%    29,309, 73%
============================================ ============== ==============

Failed or unchecked
-------------------

The floorplan check reads 53.1% against its 52%, as in run 24. Sign-off 05 judges this layout.
