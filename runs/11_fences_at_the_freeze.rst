Run 11: the clock tree against the fences of the frozen floorplan
=================================================================

Commit fb872ee, whose RTL is that of e81ca7c (miss-file depth 24), with the floorplan of the RTL freeze (commit
7328a7f: west units fenced, the strip above the field shared by the ring node and both sides) on the trial core.
Stopped during global routing; the variants below are the clock tree stage alone on this run's placement.

Cause
-----

The tree came out with 188 ps of skew and 158 ps of slew at a register. The placer closes every fenced region to
cells outside its group, clock buffers included, and the freeze had added fences over the west units and the strip
above the field. Where a fence spans the rows beside a register, the tree's legalizer left the register's buffer far
away: a leaf at (18.6, 227.9) um drove release registers at x = 110 um, and one at (28.3, 87.2) um drove the bus
column and invalidation registers at x = 2 to 17 um. No setting of the tree builder helped.

Fix
---

``flow/cts.tcl`` takes the fences off while the tree is built and puts them back afterwards, each with its members
and with the tree's buffers that stand inside it (681 here); the legalizer then keeps them beside their registers.

Report lines
------------

::

    before  [INFO CTS-0901]  Latency 340.9 - 529.0 ps, skew 188.1 ps, largest slew at a register 158.2 ps
            [WARNING CTS-0927] clk reaches a clock gate or divider 406.2 ps before its last register.
    after   [INFO CTS-0901]  Latency 372.4 - 395.8 ps, skew 23.5 ps, largest slew at a register 31.8 ps
            clock tree: 681 buffers inside the fences joined their groups
            clk slow 2291 port registers off the mean                 10.9 ps     <= 30 ps pass

Before and after
----------------

Tree stage on this run's placement; skew and port registers by the clock report at SS, slew at TT.

================================================= ========== ============ ========== =============
variant                                           skew (ps)  port regs    TT slew    TNS after
                                                             (ps)         (ps)       repair (ns)
================================================= ========== ============ ========== =============
no timing, leaves at 40 ps, 20 um clusters (run)  --         --           --         -10.8
no timing, unbounded leaves and clusters          187        119          144        -28.7
no timing, skew 0, leaves at 40 ps                191        161          118        -3.1
timing, skew 0, leaves at 40 ps                   187        65           141        -7.9
no timing, 20 um clusters                         212        69           139        -25.2
buffers with loads in one fence join it           211        138          133        -17.0
run 06's tree                                     156        59           223        -20.4
run 06's tree, 20 um clusters                     174        141          171        -18.7
buffers moved to the middle of their loads        291        121          127        -32.9
fences off while the tree is built                24         11           26         -0.42
================================================= ========== ============ ========== =============

Failed or unchecked
-------------------

The run itself was stopped during global routing, and sign-off was not run on it. It still used the trial core
through ``FLOORPLAN_CORE``; run 12 takes the frozen outline.
