Fretsaw-DTLB microarchitecture
==============================

This document describes how the RTL of the base revision implements the Fretsaw-DTLB interface specification. It is a
reference for the team that builds, verifies and lays out the block. Port behaviour is defined by the interface
specification alone, and the budgets behind the pipeline are in the Fretsaw-DTLB specification.

Units
-----

Each unit is one module in ``rtl/``, and the top ``dtlb`` wires the units, the eight array ways and the periphery.

=================== ========================== =================================================================
unit                module                     contents
=================== ========================== =================================================================
ingress             ``dtlb_ingress``           skid buffers, position allocation, stream tails, lane arbitration,
                                               ready rules
lookup lanes        ``dtlb_lane``              one per array bank: array access in I1, four-way compare,
                                               permission check, clear walk, invalidation walk of the array
miss file           ``dtlb_miss_file``         entries, CAM, merge and allocate, ATS requests, completions,
                                               fills, wake-up records
release             ``dtlb_release``           256 positions, links, selection, payload macros, response ports,
                                               replay buffer, position walk
invalidation        ``dtlb_invalidate``        the invalidation sequence and its completion
tree encoder        ``dtlb_priority_encoder``  lowest set bit of a vector, as a binary tree
tree selector       ``dtlb_priority_select``   the same tree, carrying the data of the lowest set bit
=================== ========================== =================================================================

A position is named by eight bits: bit 7 is the payload bank, which equals ``va[12]`` of its request and the response
port, and bits 6:0 are the payload row. A miss entry is named by its six-bit index, which is also the ATS tag.

Pipeline
--------

An unheld hit takes the stages below. Each stage is registered at the boundary of the unit that does its work.

======= ======= ===================================================================================================
cycle   stage   work
======= ======= ===================================================================================================
0       accept  the port's skid buffer takes the request; the position is chosen and the stream's tail read
1       I1      ingress picks the request for its lane and drives the four array ways; the lane and the miss
                file register the request and its key; the position's link is written
2       L1      the lane compares the four rows and checks permissions; the miss file runs its CAM
3       L2      the lane writes the payload row and the position's state and attributes; a miss is decided
4       R1      the release unit selects one eligible position per payload bank and reads its payload row
5       R2      the response register is loaded from the payload row and from the position's fields, which are
                read by the row registered in R1
6       out     ``rspN_valid`` is high
======= ======= ===================================================================================================

Worst case for an unheld hit while every ``rspN_ready`` is high:

========================= ======== ==========================================================================
stage                     waits    reason
========================= ======== ==========================================================================
accept to I1              1        an older request of the same bank takes the lane first
I1 to L2                  0        the lane is a fixed pipeline
L2 to R1                  0        the hit is marked urgent in L2, and urgent positions win selection
R1 to out                 0        the output buffer's spare entry stays empty while the port is ready
total                     7        ``rspN_valid`` in cycle 7 at the latest
========================= ======== ==========================================================================

Urgent positions of one bank can queue only while that bank's response port is stalled. The second wait that the
specification allows at R1 is therefore not used while the ports are ready.

Ingress
-------

Each request port has a two-entry skid buffer. ``reqN_ready`` is a register, cleared by the unit's reset register
through an AND gate at the output. It is set for the next cycle when all of the following hold:

* both lanes have finished the clear walk and no invalidation is in progress or accepted in this cycle,
* the port's buffer will hold at most one request after this cycle,
* each payload bank will have at least two free positions,
* this cycle did not accept two requests of one bank,
* no pause is requested.

A position is allocated from pins in the acceptance cycle. A free vector of 256 bits and a free count for each payload
bank are registered. The vector is updated a cycle after each acceptance, and until then the accepted positions are
masked out of it, so that the lowest and highest free rows come from registered state alone. Port 0 takes the lowest
free row of its bank and port 1 the highest, so that neither row waits for a valid input. The count guarantees that
both exist when both ports take rows of one bank. The count for the next cycle and its threshold are formed for zero,
one and two acceptances, and the acceptances of the cycle select among them.

Each stream has a tail register: the position of its youngest unreleased write, with a valid bit. A new position's
link is the stream's tail after the handshakes of the previous cycle have been applied to it. When both ports accept
requests of one stream in one cycle and port 0's is a write, port 1's link is port 0's position. An accepted write
becomes its stream's tail. Links are written into the release unit through one channel per payload bank. When both
ports allocate in one bank, the second link waits one cycle in an overflow register, which the same-bank ready rule
leaves free.

Lane arbitration runs in I1 for each bank. Candidates are the two buffer heads whose ``va[12]`` selects the bank, then
the bank's replay buffer, then its fill. Between two heads the older wins, by a three-bit acceptance stamp that counts
cycles with an acceptance; port 0 wins a tie. At most four requests are buffered, so the stamps never alias. A head
that waits blocks its own port's second request, which was accepted at least one cycle later.

A pause clears both ready outputs. The release unit asks for one cycle of pause when a non-urgent position or a replay
has been passed over for 32 cycles. Ingress asks for two cycles when a replay, a fill or a wake-up has waited 32 cycles
for a lane cycle that requests kept busy, because one cycle without acceptances does not always free the lane: a
request accepted two cycles earlier may still be waiting.

Lookup lane
-----------

The lane drives its four ways in I1, in this order of priority: the clear walk, the invalidation walk, a granted fill,
a lookup. A lookup enables all four ways for a read. A fill writes one way. The macro registers the address, so the
read data is valid in L1.

================= ======== ==============================================================================
array row field   bits     note
================= ======== ==============================================================================
valid             0
tag               43:1     ``va[63:21]``
PASID             63:44
privileged        64       the mode that the translation serves
physical page     104:65   ``pa[51:12]``
read              105
write             106
execute           107
asked write       108      the filling request asked for write
asked execute     109
size              115:110  base-2 log in 4 KB pages
parity            116      even parity of bits 63:1
parity            117      even parity of bits 115:64
spare             127:118  written as zero
================= ======== ==============================================================================

A way matches when it is valid and its tag, PASID and privileged bit equal the key. Bits 63:1 of a matching way equal
the key, so its parity bit 116 must equal the key's parity, which the lane forms from the L1 key while the array is
read; this check is part of the match. The lowest matching way hits when its bits 115:64 agree with its parity bit
117, and the outcome of every way is formed before that check, the last signal of L1, is known. A lowest matching way
with bad parity makes the lookup a miss, even if a higher way also matches.

A row with bad parity counts as empty and is chosen first as the victim, so the fill of the miss replaces it.
Otherwise the victim is the first empty way, else a two-bit round-robin pointer of the lane. The hit, the way that hit
and the empty ways are registered, and the way to fill is chosen from them in L2.

The permission check follows the table of the interface specification, section Translation. An upgrade miss keeps the
way that hit as the way to fill, and asks for the request's permissions together with those that the row had asked
for.

The lane's L2 register drives the payload row write and the position update directly.

================= ======== ==============================================================================
payload field     bits     note
================= ======== ==============================================================================
page              51:0     ``va[63:12]``
offset            63:52    ``va[11:0]``
PASID             83:64
physical page     123:84   page granted by the matching way, else zero; rewritten by the wake-up
status            125:124  response status, written by the lookup or by the wake-up
parity            126      even parity of bits 83:0
parity            127      even parity of bits 125:84
================= ======== ==============================================================================

The payload row keeps the status, so the position needs no status register, and two parity bits suffice: the
wake-up rewrites bits 127:84 with the macro's write mask. A response whose row fails either parity check gets status 3.

After reset the lane writes zero rows into all four ways, one set a cycle for 256 cycles, and then sets
``clear_done``. The invalidation walk takes the sets in pairs, four cycles a pair, so two cycles a set: it reads the
two sets, registering from each read the ways to clear, then writes zero into them. A way is cleared when it is valid
and either has bad parity or holds the range's PASID and a page that overlaps the range, compared above the larger of
the two sizes. The ways to clear are registered so that no path runs from the array's read data to its enables.

Miss file
---------

=============== =========== ==========================================================================
entry field     bits        written
=============== =========== ==========================================================================
valid           1           set at allocation, cleared when the entry is freed
requested       1           set when the ATS request is loaded into the output register
completed       1           set when the completion is captured
stale           1           set by the invalidation's marking
PASID           20          at allocation, through the entry's clock gate
page            52          ``va[63:12]``, at allocation
privileged      1           at allocation
asked write     1           at allocation
asked execute   1           at allocation
way             2           way to fill, at allocation
=============== =========== ==========================================================================

Each lane's key (PASID, page, privileged, write, execute) is registered in the miss file at the end of I1 from the
ingress issue bus, and moved to an L2 copy a cycle later. In L1 every entry compares its key with the L1 key of its own
bank's lane, which the entry's page bit 0 selects. An entry matches when it is valid, not stale, the keys are equal,
and its asked permissions cover the write and execute that the request needs. The match vector is registered. In the
same cycle the L1 key of each lane is compared with the lane's L2 key, for the bypass.

The decision in L2 is the loop of the block:

#. The lane's L2 register sends the miss bit, the way, and the asked permissions across the die.
#. A merge is taken from the registered match vector of still valid entries (lowest index), or from the bypass when the
   previous cycle's request of the same lane allocated an entry with an equal key whose asked permissions cover.
#. A miss that does not merge allocates. Lane 0 takes the lowest free entry and lane 1 the highest. Lane 1 may also
   take the last free entry when lane 0 does not allocate.
#. The key registers of the allocated entry are clocked, and the decision is registered for the release unit.

The free vector, the lowest and highest free entries and the limit flags (one and two more entries below
``MISS_LIMIT``) are computed from registered state in parallel with the first step. A miss that cannot allocate is
sent to replay.

ATS requests are issued through an output register that loads when it is empty or taken. The entry to offer is the
lowest unrequested one, chosen a cycle ahead, and the choice passes over the entry offered in the current cycle. The
entry read port that loads the register is shared with completion capture, which has priority, and with the
invalidation's marking.

Completions enter a two-entry skid buffer beside the pins. Its free entry at the tail loads the pins in every cycle,
so that no pin reaches a load enable, and the valid pin reaches only the two valid bits and the ready register. The head is discarded when its tag names no entry that is valid, requested
and not completed. Otherwise it waits until the active record of its entry's bank is free, and is then captured there
together with the entry's key. The active record is the bank's one completion in service. The tags in the buffer are
decoded to one bit an entry, and the read port selects its entry by such a vector, so that the head's state, the
capture and the read follow each other without a multiplexer on an index.

========================== ============================================================================
active record              use
========================== ============================================================================
success                    status 0 and the completion's privileged bit equal to the mode asked
fault status               1 for a mode mismatch, 2 for completion status 1 to 3
page, size, permissions    from the completion
key, asked, way            from the entry
filled, age                fill done, and cycles since the fill or since capture
========================== ============================================================================

A successful record that is not stale requests a fill. Ingress grants it in a lane cycle that no request takes, and
the lane writes the row in that I1 cycle. The record drives the wake-up from its capture on. The entry and the record
are freed when all of the following hold:

* the record is at least three cycles old, because the release unit registers the record and then its waiter flag,
* a fill is not needed, or was written at least four cycles ago, so a lookup that read the array before the fill has
  passed L2,
* no position waits on the entry,
* the CAM result in L2 has not matched the entry in this cycle or the two before, because a merge decided in L2
  reaches the position registers a cycle later and the waiter flag a cycle after that.

The last condition lets a miss in the completion cycle merge and be served.

A completion taken after the host's change is indistinguishable from one taken before it, and it may be larger than
the 4 KB page that its entry asked for. The mark state therefore marks stale every entry of the invalidation's PASID,
whatever its page, and a completion for a stale entry neither fills nor serves its waiters, whenever it arrives. From
the second cycle after the acceptance until the marking has passed every entry (``record_compare``), each record of
that PASID is marked stale too, since its completion may have reached the record before the marking reached its
entry; in that time a record neither fills nor wakes in its first cycle, so that the compare comes first. Once the
marking has passed, an entry that is not stale was allocated after the acceptance, so its ATS request left after the
host's change and its completion needs no compare.

Release unit
------------

==================== ======= ======================================================================
position register     bits    written
==================== ======= ======================================================================
link                 9       at allocation, at each release of the write that it names, and cleared
                             when the position is passed
match                1       each cycle: the link names the row selected in this bank
entry or size        6       the miss entry by the miss decision, then the translation's size by the
                             lookup that ends in L2 or by the wake-up, through a clock gate
stream, tag          14      by the first lookup's L2, through a clock gate
write, relaxed       2       by the first lookup's L2
privileged, execute  2       by the first lookup's L2
state                3       waiting, ready, replay
urgent               1       by the first lookup's L2
owed                 1       a pending replay when the invalidation's walks end, until its replay read;
                             a flag of the bank then marks the read replay owed until the lane takes it
==================== ======= ======================================================================

================== ========================================= ==============================================
state              entered by                                left by
================== ========================================= ==============================================
none               reset, selection, replay read             lookup in L2, miss decision
waiting            miss decision that merged or allocated    wake-up
ready              lookup in L2 that hit, was denied or had  selection, invalidation walk
                   a payload parity error; wake-up
replay             miss decision without an entry, wake-up   replay read
                   of a stale entry, invalidation walk
================== ========================================= ==============================================

A position with no state bit is free, in lookup, or selected. Ingress alone knows whether it is free.

The wake-up serves the active record of each bank, which the release unit registers at its boundary. Every waiting
position of that bank compares its entry with the record's, and the lowest match is chosen and registered, one a
cycle. The chosen waiter is woken in a later cycle: unless the record is stale, the wake-up writes the page, the
status and the parity into bits 127:84 of the payload row, so it needs a cycle in which the lane's L2 does not write
that bank. The next choice passes over the chosen waiter, so a waiter is woken each cycle while the write port is
free. The status is 0 when the completion grants every permission that the waiter needs, 1 when not, and the record's
fault status after a failure. Each position forms its grant from its write and execute bits in parallel with the
compare, and the tree selector carries the grant of the lowest match into the choice. The page is written unless the
completion failed, also for a waiter that is denied, whose status makes it unused, and its parity is registered with
the record. A stale record sends its waiters to replay without a payload write. The OR of the match vector and the
chosen waiter is registered for the miss file as the record's waiter flag.

Selection in R1 takes, for each payload bank, the lowest urgent eligible position, else a replay read when the replay
buffer is free, else a non-urgent eligible position round robin from a pointer. A position is eligible when it is
ready and not held, and held when its link is valid, it is not a relaxed write and it is not being passed. The row is
chosen from registered state. The row read is registered, and in R2 the position's stream, tag, write bit and link are read by it through
AND-OR trees. The link is resolved against the releases of the cycle by the position's own comparisons, which the
same trees read.

The response formed in R2 enters a two-entry output buffer of each port: the head drives the port, and the spare entry
takes the response while the head waits. R2 moves into the buffer whenever the spare entry is empty, and a read starts
only when R2 is empty or moves, so selection depends on registered state alone. ``rspN_ready`` enables only the
buffer and the handshake register. While the spare entry is full, R2 holds with the payload macro's read data. The
spare entry fills only while the port is stalled, so with the port ready a selected response reaches the head in the
next cycle and the buffer passes one response a cycle.

Ordering
--------

Each position's link names the youngest write of its stream that was unreleased at its acceptance, so the unreleased
writes of a stream form a list from the stream's tail register in ingress. A position is held while its link is
valid, unless it is a relaxed write. A response handshake is registered and processed in the next cycle, so a
position counts as unreleased for one cycle after its handshake. Processing frees the position in ingress and moves
links back:

* each released write's effective link is its own link, or the other released write's link when it names that write,
* every position, the entries of both output buffers, the handshake registers, the overflow register and every
  stream tail that names a released write takes that write's effective link,
* a link written into a position in this cycle is resolved in the same way before it is stored, because ingress
  formed it a cycle earlier.

The same-port rule passes a position whose link names a write selected in its own bank, which is the port its response
leaves on, when that write was ordered at its selection: its link was empty or it was being passed. Each position
registers whether its link names the row selected in the cycle, and each bank registers the selection and whether the
selected position was ordered, so both compares end in registers and R1 grows by one gate. In the next cycle the
position is passed: it is eligible at once, counts as ordered for its own successors, and its link is cleared. A
chain of ordered writes on one port is so selected one a cycle. A relaxed write that passed an older write is not
ordered and passes no one, so a read behind it waits for the older write's handshake (design review, F5). A link
written in the selection cycle is not compared, and its position waits for the handshake.

No number wraps: a write may wait for its translation for any time while later relaxed writes and reads of other
streams pass it.

Replays
-------

The replay buffer of each bank takes one replay at a time, the lowest row first, and the rows owed to an invalidation
before the others. The payload row is read in one cycle and captured in the next together with the position's write,
privileged and execute bits. A bad parity bit over the page and PASID makes the lane return status 3.

Invalidation
------------

One invalidation is handled at a time, in this sequence:

=========== ============================================================================================
state       action
=========== ============================================================================================
idle        ``inv_req_ready`` high; the port register beside the pins loads the request in every cycle,
            and in the cycle after a handshake the engine takes it as the range (the acceptance) and
            clears ``reqN_ready`` for the next cycle
drain       ingress issues the requests in its buffers; replays and fills continue
stop        ingress issues nothing for four cycles, so lanes, decisions and position updates settle
mark        the miss file reads each entry through its read port, compares it a cycle later, and marks it
            stale when the PASID matches
walk        both lanes walk the array and the release unit walks every payload row of both banks; a ready
            row with status 0 and the range's PASID whose translation overlaps the range, compared above
            the larger of the range's size and the translation's, is sent to replay
settle      replays re-enter lookup; waiting until every replay owed to the invalidation has been taken by
            its lane and every response selected before the invalidation has completed its handshake
complete    ``inv_cpl_valid`` high until the handshake
=========== ============================================================================================

Release selection is stalled from the acceptance of ``inv_req`` until the handshake of ``inv_cpl``. The range is
copied, a cycle later, into registers beside the compares in each lane and the release unit, and its PASID into the
miss file; it changes only at the acceptance and in the drain state, at least four cycles before the mark state. The position walk pauses
while a response waits in R2, because the walk's reads would replace R2's data in the payload macro. A full
invalidation takes about 560 cycles when nothing else waits.

The replays pending when the walks end, those of the walk included, are owed to the invalidation, each until its lane
takes it. A replayed request that misses again while no entry is free returns to replay, and does so until the host
answers, so the settle state does not wait for these later replays. They cannot leave with the old translation,
because the replay state is not eligible for selection.

Clock gating and resets
-----------------------

Registers written rarely sit behind ``dtlb_clock_gate``: the key of each miss entry, and the link, the attributes and
the entry of each position (three gates a position). Every other register takes a D-input multiplexer or holds its
value through its enable. The synchronized reset of each clock feeds one reset register in each unit (and one for the
top's main-ready register), placed among the unit's sinks, and all other registers reset synchronously from their
unit's reset register, so that the synchronized reset reaches only flip-flops. The two reset synchronizers reset
asynchronously. Data registers that control logic never reads before writing have no reset.

Prefetch unit (final revision)
------------------------------

The final revision's ``dtlb_prefetch`` holds a register for each stream with the key of its last miss. In L2 it reads
the register of each lane's stream, using its own copy of the lanes' stream in L1 and L2, and compares that key with
the decided key, checking page plus one bit by bit without a carry chain; when the detect stage writes the same stream
in that cycle, the compare takes the written key instead. The compare between the two lanes' keys and their page order
are formed in the same cycle, and all results are registered with the key, so the detect stage starts from registers
and the consecutive decision, the probe load, the probe registers' enables and the drop count follow in a few gates.
The copy relies on the lanes loading their L1 and L2 stream registers from the issue bus every cycle, without an
enable. A miss on the last page clears its stream's valid bit, so nothing follows it.
