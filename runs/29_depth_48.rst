Run 29: the final revision's miss-file loop at depth 48
========================================================

The specification plans the miss file's merge-and-allocate loop, with the probe's term of the final revision, to close
at depth 48 as well as at the chosen 24 (design review R11). This run built the final revision's tree of commit
6523035 with ``MISS_DEPTH`` set to 48 in a scratch copy of ``rtl/dtlb.sv``, through ``make -C build/dtlb_final/tree
synth floorplan place`` at eight threads in the frozen outline, and compared it with the committed depth 24 placed by
the same flow (layout run 27's placement, rebuilt at commit b404187). The loop's slack is the worst setup slack at SS
into the miss file's entry registers (``u_miss_file.g_entry*``), on placement's estimated wires with ideal clocks, as
the loop was first judged in runs 23 and 24; the scan inputs' bound into the same registers is left out.

Report lines
------------

::

    depth 24  u_miss_file.g_entry[1].page_q[20]$_DFF_P_/D     927.75  826.41  101.34 (MET)   from entry_valid[2]
    depth 48  u_miss_file.g_entry[29].pasid_q[10]$_DFF_P_/D   927.68  882.20   45.48 (MET)   from match_q[29]
    depth 48  u_invalidate.inv_cpl_valid$_DFFE_PP_/D          916.83  965.22  -48.38 (VIOLATED)
    depth 48  u_miss_file.ats_req_va[22]$_DFFE_PP_/D          933.56  972.15  -38.60 (VIOLATED)

Results
-------

============================================== ============== ==============
figure                                         depth 24       depth 48
============================================== ============== ==============
cells, registers after synthesis               90,005, 19,239 100,928, 21,255
utilisation at the floorplan                   53.2%          60.0%
placed west and east region density            52.3%, 72.5%   87.7%, 73.0%
loop into the entry registers, placed slack    +101.3 ps      +45.5 ps
worst placed setup slack, TNS                  +20.2 ps, 0    -48.4 ps, -2.47 ns
============================================== ============== ==============

At depth 48 the loop still closes at placement, 45 ps inside the period: its worst path runs from an entry's match
register through the merge and the allocation to the entry's key registers. The design as a whole does not: the
request selection over 48 entries (``ats_req_va``, ``active_page``) misses by up to 39 ps, an ``inv_cpl_ready`` path by
48 ps, and the west region, where the miss file sits, is 87.7% dense against the floorplan check's 65%. Depth 48 would
need its own floorplan and closure; it is not part of either revision.

Unchecked
---------

Clock tree, routing, hold and the bench at depth 48; the depth-24 figures are the committed revision's.
