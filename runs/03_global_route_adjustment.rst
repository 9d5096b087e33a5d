Run 03: a quarter of the tracks held back at global routing
===========================================================

RTL of commit 9e996eb, clock tree of run 02, global routing before commit 7da8941.

Cause
-----

The platform's own flow holds back 25% of every layer's tracks for what detailed routing loses at pins and vias.
Over the array rows M6 is the only horizontal layer, so with a quarter of it held back the crossing no longer fits:
global routing ended with overflow on 2,846 gcells of M6 and 178 each of M2 and M4, after 50 rounds.

Fix
---

No adjustment. Global routing then ends without overflow, and the detailed router closes (run 04). The router's own
estimate of what detailed routing can fill stayed at 6 to 7% of the die above 100% for every adjustment tried, so
the adjustment bought nothing there.

Report lines
------------

::

    25%     [INFO GRT-9038] Overflow: 3222 tracks on 3213 gcell edges, 0 edges short of tracks.
            M6              669048        397356           59.39%             2 /  0 / 2846
            global route: overflow left, see build/dtlb/global_route/congestion.rpt
    none    M6              990714        400194           40.39%             0 /  0 /  0
            M6 over the bank 1 row (2.2 to 86.2 um): at least 1152 free tracks a cut, usage 61.3 % on average,
            98.9 % at the fullest of 21 cuts (x 124.4 um)

Before and after
----------------

======================================= =================== ================= ==================
adjustment                              overflow (tracks)   M6 use            die over 100%
======================================= =================== ================= ==================
25% on M2 to M7                         3,222               59%               2.3%
15% on M2 to M7                         219                 52%               6.1%
10% on M2 to M7                         9                   46%               6.3%
25% on M2 to M4, 10% on M5 and M7       11                  41%               6.5%
none                                    0                   40%               6.7%
======================================= =================== ================= ==================

The last column is the router's estimate (GRT-9011) of the die that asks for more than detailed routing can fill.

Failed or unchecked
-------------------

Only the first row ran its repairs; the others are single global routes of the same clock tree. Region adjustments
over the array rows were not tried.
