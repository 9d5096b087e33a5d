Fretsaw-DTLB specification
==========================

Fretsaw-DTLB is the device TLB of one CXL x16 port of an inference accelerator. It translates the accelerator's
virtual addresses through a 2,048-entry set-associative array, requests missing translations from the host with PCIe
ATS, releases translated requests in PCIe producer-consumer order for each of sixteen streams, and carries the link
layer's 512-bit read-data bus across the block. It is one flat hard block in ASAP7 at 1.0 GHz, about 50,000 cell
instances and twelve SRAM macros. The accelerator carries two copies, one for each port.

The ports, registers and the behaviour seen at them are given in the Fretsaw-DTLB interface specification. This
document gives the plan: units, pipeline, memories, clocks, floorplan and the budgets behind them.

Names
-----

=================================== ================================================================
item                                name
=================================== ================================================================
top module and sign-off level       ``dtlb``
final revision (prefetch)           ``dtlb_final``, the same level with the same limits
main clock, 1.0 GHz                 port and constraint clock ``clk``
ring clock, 200 MHz, asynchronous   port and constraint clock ``ring_clk``
resets, active low                  ``rst_n`` (main domain), ``ring_rst_n`` (ring domain)
modes                               ``func``, ``shift`` (scan shift, both clocks at 100 MHz)
=================================== ================================================================

The final revision is a change on the frozen base. Its RTL difference is a patch that the build applies to a copy, and
it is implemented from the base floorplan database, so its outline and pins equal the base's.

Targets
-------

=========================================== =================================================================
target                                      value
=========================================== =================================================================
main clock ``clk``                          1.0 GHz, setup at SS with OCV, hold at SS and FF
ring clock ``ring_clk``                     200 MHz, asynchronous to ``clk``
scan shift                                  100 MHz on both clocks, full scan, clock gating
uncertainty                                 setup 30 ps, hold 8 ps
on-chip variation                           5% early and late, 10% on the memories
port budgets (from the mean clock arrival)  accelerator side 400 ps, ATS and invalidation 500 ps, bus inputs
                                            500 ps, bus outputs 450 ps, ring 2 ns, minimum 0
port drive and load                         ``BUFx4_ASAP7_75t_R``, 5 fF
port registers                              within 30 ps of the mean clock arrival
signal layers                               M1 to M7
threshold mix                               SLVT at most 35% of cells
static IR drop                              2% on each rail, with 3.5 mW a ``fakeram_256x128`` and 1.5 mW a
                                            ``fakeregfile_128x64``
throughput                                  two lookups a cycle on hits to different banks
latency                                     an unheld hit leaves within 8 cycles of acceptance
ordered writes                              writes of one stream that hit, on one response port, leave one a
                                            cycle while it is ready: at least 0.95 a cycle over 256 writes
bus pass-through                            exactly two ``clk`` cycles
outline                                     a rectangle about 1.3 times as tall as wide, 48% utilisation with
                                            the base netlist, the same outline and pins for both revisions
=========================================== =================================================================

Units
-----

=================== =================================================================================================
unit                contents
=================== =================================================================================================
ingress             two port register sets with two-entry skid buffers, release-position allocation at acceptance
                    (port 0 first), bank steering by ``va[12]``, oldest-first lane arbitration between accepted
                    requests, replays and fills
lookup lanes        one per array bank: address register, four-way read, key, size and parity compare, lowest hitting
                    way, permission check
translation array   two banks of four ways, each way one ``fakeram_256x128``, 256 sets a bank
miss file           ``MISS_DEPTH`` entries, CAM on the key and asked permissions, merge and allocate, ATS request
                    issue, completion capture, fill request, waiter wake-up
release queues      256 positions shared by sixteen streams, one payload row each, predecessor-write links, payload in
                    four ``fakeregfile_128x64``, ordering hold, two releases a cycle
invalidation engine range match against the miss file, array walk, position walk, replay, completion
ring node           ring protocol and configuration registers on ``ring_clk``, configuration and snapshot handshakes
counters            event counters on ``clk``, read through snapshot registers
bus pipeline        two register stages from ``bus_in_*`` to ``bus_out_*``, no logic
=================== =================================================================================================

Pipeline
--------

Cycle 0 is the cycle of the request handshake.

======= ======= ===================================================================================================
cycle   stage   work
======= ======= ===================================================================================================
0       accept  allocate a release position in the payload bank of the request's array bank, link it to the
                youngest unreleased write of its stream, register the request
1       I1      lane arbitration, array address to the bank's four macros, miss-file key registered in the west
                region
2       L1      four-way read and compare, lowest hitting way, permission check, CAM of the key against the miss
                file
3       L2      hit: physical address formed, payload row written, position ready. Miss: merge or allocate,
                position waiting, payload row written without its physical page
4       R1      release arbiter of each payload bank selects at most one eligible position, payload read address
5       R2      payload read, response register loaded
6       output  ``rspN_valid`` high
======= ======= ===================================================================================================

The miss-file decision in L2 is a one-cycle loop. The CAM runs in L1 on the key registered in the west region, so only
the lane's hit bit and way cross the die in L2. An allocation in cycle t is compared with the key of the request one
cycle behind in a bypass, so back-to-back misses to one page merge. A page lies in one bank, so the two lanes never
miss on the same key in one cycle. The count of free entries and the limit flag are computed from registered state.

A completion writes the array (the way chosen at allocation, or the way that hit for an upgrade), then writes the
physical page into the payload row of every waiting position, with the payload macro's write mask, and the granted
permissions into its position registers, one row per payload bank a cycle, in cycles that the lane leaves free, or
after a wait of 32 cycles by stalling the lane for a cycle. Each position becomes ready or faulted as its row is
written. The entry is freed when its completion has arrived, its fill has written the array or the completion was
discarded, and no waiting position refers to it, so a merge in the completion cycle is still served and a tag is never
reused while the host may answer it. Miss entries never wait for release order. The free count, "room for one" and
"room for two" flags and the lowest and highest free indices are registered, so two lanes that allocate in one cycle
never exceed ``MISS_LIMIT`` or share a tag.

Ordering
--------

Each release position holds a link to the youngest write of its stream that was unreleased when the position was
accepted. The writes of a stream form a list through these links, with the stream's youngest unreleased write as its
tail. A position is held while its link is valid, unless it is a relaxed write. A request accepted in the cycle of a
write's handshake links to the tail as it stands after that cycle's releases, and port 1's request links to port 0's
write of the same cycle. At a write's response handshake, every
position linked to that write takes the write's own link, and the tail moves back if the write was the tail. Two
chained writes released in one cycle are resolved through both links. So a position is held exactly while an older
unreleased write of its stream exists, with no sequence number that could wrap, whatever the time that a write waits
for its translation. The links cost nine bits a position and two 8-bit comparisons a position a cycle.

Release selection in each payload bank gives priority to unheld hits, which are marked urgent as L2 writes them, and
takes other eligible positions round robin. A bank counter of the cycles in which a non-urgent eligible position waited
pauses ingress for a cycle when it reaches 32.

Memories
--------

=================== ====================== ======= ============= ===================================================
use                 macro                  count   size (um)     organisation
=================== ====================== ======= ============= ===================================================
translation array   ``fakeram_256x128``    8       16.72 x 84.0  bank b way w, row = set ``va[20:13]``
release payload     ``fakeregfile_128x64`` 4       8.36 x 33.6   two banks of 128 rows, two macros wide
=================== ====================== ======= ============= ===================================================

=============================== ======== =====================================================================
array row field                 bits     note
=============================== ======== =====================================================================
valid                           1        cleared by the reset walk and by invalidation
tag                             43       ``va[63:21]``
PASID                           20
privileged                      1        the mode that the translation serves
physical page                   40       ``pa[51:12]``
read, write, execute            3        granted
asked write, asked execute      2        what the filling ATS request asked for
size                            6        base-2 log in 4 KB pages
parity                          2
=============================== ======== =====================================================================

A payload row holds ``va[63:12]``, ``va[11:0]``, the PASID, the physical page, the response status and two parity
bits (128 bits). The wake-up writes the physical page, the status and their parity bit again with the write mask. Tag,
attributes, link, state and the miss entry are registers of the position.

Both macro types have typical-only views, so every figure that rests on them is an estimate, and timing derates them by
10%. Each is instantiated through a wrapper, with a behavioural model of its own, because the kit ships none with
matching pins.

Clocks, resets and crossings
----------------------------

``clk`` runs everything except the ring node. Configuration crosses to ``clk`` through a request and acknowledge
handshake with two-stage synchronizers, and counters are read through snapshot registers that the main domain loads on
a request from the ring node. Each reset has its own synchronizer, and a reset of one domain alone leaves the other
running. The interface specification gives what each reset does at the ports.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop except the reset synchronizers. ASAP7 scan flip-flops have no asynchronous reset,
so all other registers reset synchronously. Eight chains are stitched by placement, seven in the ``clk`` domain and one
in the ``ring_clk`` domain, so no chain crosses a domain and none ends on a synchronizer's first stage. Clock gates come
from one wrapper around ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``, on the miss-file entries, the release
positions and the counters.

Timing budget
-------------

Each figure includes clock to output (about 90 ps for a scan flip-flop at SS), 5% OCV, 30 ps setup uncertainty and
setup time.

========================================================================================= ============
path                                                                                      at SS (ps)
========================================================================================= ============
array read: macro clock to output 218 x 1.1, wire 60, compare 150, way select 60, setup     570
miss-file CAM in L1: registered key against every entry, match register                    500
miss-file loop in L2: hit bit across 40 to 90 um, merge, allocate, bypass, write enables    850
release: state from L2, hold and urgency, round robin, payload address, macro setup 50      650
bus segment of 95 um with repeaters                                                         300
========================================================================================= ============

The loop row leaves little for the prefetch allocation of the final revision and for a depth of 48, so free entries
and the four-free flag are precomputed from registered state.

The link side's 500 ps input budget leaves about 440 ps after uncertainty and setup, too little for a pin that fans out
across the die. The ATS completion and invalidation request inputs therefore end in registers beside their pins: the
completion's two-entry buffer loads its entries from the pins alone, and the invalidation request passes a port
register, which costs the invalidation one cycle. The invalidation's range is copied beside each unit that compares it.
The request ports stay as they are: their acceptance logic is the hit path's first stage, a port register would put
the hit latency bound at 9 cycles against the 8 of the targets, and the 400 ps budget leaves them about 540 ps.

Area and outline
----------------

The miss-file depth is the parameter that moves size most. Trial synthesis at SS of the finished RTL gave the counts
below, before scan insertion. The release unit alone takes about 50,000 cells and 10,500 flip-flops, for its 256
positions with their links, selection and walk. The design therefore stands well above the planned 50,000 cells at
every accepted depth, and ``MISS_DEPTH`` is set to 24, the depth nearest the plan. Nothing was added or removed to
reach a size.

========== ========= =========== ==============================
depth      cells     registers   miss file cells, flip-flops
========== ========= =========== ==============================
24         80,578    16,898      12,936, 2,925
32         83,660    17,562      16,315, 3,589
48         92,712    18,890      23,634, 4,917
========== ========= =========== ==============================

The outline was fixed at RTL freeze from the scan-inserted base netlist at depth 24 (80,638 cells after synthesis):
13,231 um2 of standard cells and taps, and 12,359 um2 of macros. For 48% and an aspect of 1.3 the core needs
13,231 / 0.48 + 12,359 = 39,924 um2, which on the floorplan's grid of 2.16 um gives a core of 174.96 x 228.96 um
(aspect 1.31, utilisation 47.8%). The final revision's further 8% of logic comes near 52% in it.

The plan's area table, from before the first synthesis, follows.

================================================================ ======== ==============
item                                                             count    area (um2)
================================================================ ======== ==============
``fakeram_256x128``                                              8        11,236
``fakeregfile_128x64``                                           4        1,124
standard cells (15,000 scan flip-flops at 0.36, 35,000 at 0.09)  50,000   8,550
hold buffers on macro inputs, not in the utilisation             4,000    300
core for 48% utilisation                                                  30,400
================================================================ ======== ==============

Utilisation is the standard-cell area of the scan-inserted netlist, taps included, over the core area less the macros.
Before the first synthesis this table gave a core of about 153 x 199 um (8,550 / 0.48 + 12,360, aspect 1.3). The
measured netlist replaced it with the frozen outline above. The floorplan, pin placement, power grid and clock tree
are given in the Fretsaw-DTLB floorplan document.

Final revision
--------------

The final revision adds the sequential prefetch of the interface specification, section Prefetch (final revision). A
probe is a lookup without a release position. It takes lane cycles that requests, replays and fills leave free, and it
allocates in its lane's own place on the miss file's loop, so the loop keeps two allocators.

A probe's path, counted from the L2 cycle ``t`` of the miss that makes it:

======= ======= ===================================================================================================
cycle   stage   work
======= ======= ===================================================================================================
t       L2      the miss file registers each lane's decision with the request's stream, key, write and execute;
                the prefetch unit reads the register of each lane's stream, which holds the key of the stream's
                last miss, compares it with the decided key (page plus one taken bit by bit, with no carry chain)
                and registers the outcome, as it does the compare between the two lanes and their page order
t + 1   detect  a consecutive miss of an enabled stream loads the page after it into the probe register of its
                bank, and the stream's register is written with the miss's key; a stream read in L2 while the
                detect stage writes it takes the written key
t + 2   I1      ingress offers the probe to the lane after requests, replays and fills
t + 3   L1      four-way read and compare, CAM of the key with write and execute clear
t + 4   L2      dropped on a hit or a match, else allocated under the four-free flag
======= ======= ===================================================================================================

The probe register is a fourth candidate of ingress's lane arbitration, below the fill. The lane-starvation valve does
not count it, so a probe never forces a lane cycle or pauses ingress, and an accepted request still waits at most one
cycle for its lane. The issue bus carries the probe with a probe bit, which the lane keeps from I1 to L2. In L2 the
bit gates off the payload row write, the position update and the decision to the release unit, so a probe leaves the
payload write port to the wake-up. The lane chooses the probe's victim way as it does a miss's. The probe's CAM key has
write and execute clear, so every live entry of its key matches it, while the lane's asked bits carry the permissions
that the probe asks for.

On the loop, the allocate term of lane ``b`` becomes the lane's need AND (probe bit ? four-free flag : the base's room
term). Lane 1's room term takes lane 0's need into account only when lane 0 holds a request: room for two, or room for
one while lane 0 needs no entry or holds a probe. The probe bits are registers in the west region, and the four-free
flag is formed from the registered count of entries in use and ``MISS_LIMIT`` in parallel with the room flags, so the
selection and its inputs settle before the lane's hit bit arrives. The late path keeps its depth: the need still meets
one AND gate, and on lane 1 lane 0's need meets one more OR input. Four free entries give room for two, so a probe and
a miss of the other lane take the lowest and the highest free entry as two misses do. The bypass register is loaded by
every allocation, the probe's included, so a miss of the probe's key one cycle behind it merges. The decision to the
release unit and the event counts are registered and leave the probe out, and the detector reads only registered
decisions. Placed timing of the loop with the probe term, at depth 24 and at depth 48, is the first check of the RTL
patch. Layout run 29 measured the loop into the entry registers at placement: +101 ps at depth 24 and +45 ps at depth
48, where the rest of the design misses by up to 48 ps and the miss file's region is 88% dense.

The area below is estimated from the base's trial synthesis (before scan insertion) and the kit's areas: a scan
flip-flop of 0.36 um2 and 0.09 um2 for other cells.

===================================================================================== ========= ========= ==========
item                                                                                  registers cells     area (um2)
===================================================================================== ========= ========= ==========
page after each stream's last miss: 16 x (PASID 20, page 52, privileged, valid),      1,184     2,400     535
loaded from either lane
read of the register by each lane's stream, 16 to 1 of 74 bits, two lanes                        2,200     200
two page incrementers, compares with the register and between the lanes                          600       55
decision registers of the two lanes (stream, key, write, execute, valid)              160       170       60
probe registers, one a bank, and their source on the issue bus                        152       300       70
probe bit of the lanes, allocate term, four-free flag                                 10        60        10
PREFETCH_ENABLE: ring register, held copy, main copy                                  48        110       25
PREFETCHES and PREFETCH_DROPS with their snapshots and read path                      128       300       60
total                                                                                 1,682     6,140     1,015
===================================================================================== ========= ========= ==========

That is 7.6% over the base's 80,578 cells, or about 86,700 cells. In the frozen core the standard cells grow from
13,231 um2 to about 14,250 um2 of the 27,700 um2 beside the macros, so utilisation rises from 47.8% to about 51.4%.
The floorplan check's limit of 52% then leaves about 150 um2, some 900 cells at the base's mean cell area, so a patch
that comes out more than 15% above the table needs its area found before layout.

The stream registers hold the last miss's key rather than the page after it, since the compare in L2 then needs no
incrementer, and the unit keeps its own copy of each lane's stream in L1 and L2, since the lane's register sits too
far from it. The miss file marks each entry that a probe allocates, so that a prefetch's completion that grants no
read is not stored. Measured in layout run 23, the patch came out 11.7% above the table (1,134 um2), and the base had
grown to 82,389 cells and 48.8% with its reset registers, port registers and range copies. Synthesis counts 90,005
cells and 19,239 registers for the final revision (9.2% over the base, layout run 26), and the floorplan check reads
53.2% in the frozen outline, over its 52%, and 72.5% in the placed east region, over its 65%. Of three attempts to
cut area (Layout runs, run 28), the RTL cuts reach 52.7%; only thin cells in synthesis reach 49.0%. Release 1.1
takes them in both revisions, with the strip above the field split at the west edge of way 1 (Layout runs, run 31):
45.2% and 49.0% at the floorplan, and the final's placed east region at 64.2%. Release 1.2 adds the same-port rule
(4,635 cells in the base, 4,279 in the final) and frees the compare channels' ends next to the middle channel for
unfenced cells (Layout runs, run 32): 46.9% and 50.6% at the floorplan, and the final's placed east region at 62.8%.

Prefetch cannot issue a page's ATS request before the cycle after the L2 of the miss on the page before, so on a
sequential stream it saves at most the time between two pages, and only while the page's own lookup still finds the
prefetch outstanding. The final revision's workload run measures this, after the workload, on a stream of one read to each of 64 consecutive pages,
one every 32 cycles whatever the responses, with the host answering 200 cycles after each ATS request and every ready
high. It runs the stream with prefetch disabled and again on fresh pages with it enabled, and prints ``FIGURE
prefetch_latency_saving_cycles``: the mean cycles from acceptance to ``rspN_valid`` over pages 3 to 64 of the first
pass less the same mean of the second. By the path above, page ``k``'s prefetch reaches L2 four cycles after the miss
of page ``k - 1`` does, 28 cycles before page ``k``'s own miss, and page ``k`` merges into it and is woken 28 cycles
earlier by the same path. A probe can reach L2 one cycle after its miss at the earliest, so no design saves more than
31 cycles here. The goal for the sign-off configuration is therefore a figure of at least 24 and at most 31, which
allows the probe four cycles more than planned.

Where a stream stays on each page for longer than the ATS round trip, the prefetched translation is stored before the
page's first lookup, which then hits. A hit is not a miss, so the page after it is not prefetched, and at best one
page in three is saved the round trip.
