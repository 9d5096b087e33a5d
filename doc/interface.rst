Fretsaw-DTLB interface specification
====================================

Fretsaw-DTLB is the device TLB of one CXL x16 port. It takes virtual-address requests from the accelerator on two
request ports, translates them through a 2,048-entry array, fetches missing translations from the host with PCIe ATS,
and returns each translated request on one of two response ports in PCIe producer-consumer order for each of sixteen
streams. It also carries the link layer's 512-bit read-data bus from the west edge to the east edge through two
register stages. This document gives what is seen at the ports and registers, fully enough to verify the block from.
The microarchitecture document gives how the RTL does it.

Two revisions share the ports and the outline: the base revision ``dtlb`` and the final revision ``dtlb_final``, which
adds sequential prefetch. Everything here holds for both unless the section on prefetch says otherwise.

Clocks and transfers
--------------------

``clk`` (1.0 GHz) clocks every port except the ring, which runs on ``ring_clk`` (200 MHz, asynchronous to ``clk``).
A transfer on a valid/ready port takes place in a cycle in which valid and ready are both high at the rising edge of
``clk``. The sender holds valid and the payload unchanged until the transfer. The block's ready outputs come from
registers. Ready inputs (``rspN_ready``, ``ats_req_ready``, ``inv_cpl_ready``) drive register enables directly, and
every other input is registered at the port. No combinational path runs from an input to an output.

Ports
-----

Request ports (east edge, inputs unless marked)

==================== ======= ==========================================================
signal               width   meaning
==================== ======= ==========================================================
``reqN_valid``       1       request present, N = 0 or 1
``reqN_ready``       1       output, the block accepts the request in this cycle
``reqN_va``          64      virtual address
``reqN_pasid``       20      process address space ID
``reqN_stream``      4       ordering stream
``reqN_tag``         10      requester's tag, returned with the response
``reqN_write``       1       posted write (1) or read (0)
``reqN_relaxed``     1       relaxed ordering, acts only on writes
``reqN_privileged``  1       privileged mode
``reqN_execute``     1       instruction fetch, needs execute permission
==================== ======= ==========================================================

Response ports (east edge, outputs unless marked)

==================== ======= ==========================================================
signal               width   meaning
==================== ======= ==========================================================
``rspN_valid``       1       response present
``rspN_ready``       1       input, the accelerator takes the response
``rspN_pa``          52      ``{physical page, va[11:0]}`` when status is 0, else zero
``rspN_stream``      4       the request's stream
``rspN_tag``         10      the request's tag
``rspN_write``       1       the request's write bit
``rspN_status``      2       0 translated, 1 permission denied, 2 translation failed,
                             3 payload parity error
==================== ======= ==========================================================

A request whose ``va[12]`` is ``b`` is answered on ``rsp<b>``, whichever request port carried it.

ATS ports (west edge)

========================== ======= ===============================================================
signal                     width   meaning
========================== ======= ===============================================================
``ats_req_valid``          1       output, translation request present
``ats_req_ready``          1       input
``ats_req_va``             52      ``va[63:12]``, the 4 KB page asked for
``ats_req_pasid``          20      PASID
``ats_req_tag``            6       miss-file entry index, below ``MISS_DEPTH``
``ats_req_no_write``       1       write permission not needed
``ats_req_privileged``     1       privileged mode asked for
``ats_req_execute``        1       execute permission asked for
``ats_cpl_valid``          1       input, translation completion present
``ats_cpl_ready``          1       output
``ats_cpl_tag``            6       tag of the request it answers
``ats_cpl_status``         2       0 success, 1 unsupported request, 2 completer abort,
                                   3 reserved (taken as completer abort)
``ats_cpl_pa``             40      ``pa[51:12]``, physical address of the requested 4 KB page
``ats_cpl_size``           6       base-2 log of the translation's size in 4 KB pages
``ats_cpl_read``           1       read permission
``ats_cpl_write``          1       write permission
``ats_cpl_execute``        1       execute permission
``ats_cpl_privileged``     1       the privilege mode that the permissions apply to
========================== ======= ===============================================================

Invalidation ports (west edge)

========================== ======= ===============================================================
signal                     width   meaning
========================== ======= ===============================================================
``inv_req_valid``          1       input, invalidation present
``inv_req_ready``          1       output
``inv_req_pasid``          20      PASID whose translations are cleared
``inv_req_va``             52      ``va[63:12]`` of the range, aligned by the link side
``inv_req_size``           6       base-2 log of the range in 4 KB pages
``inv_req_itag``           5       invalidation tag, returned with the completion
``inv_cpl_valid``          1       output, invalidation completed
``inv_cpl_ready``          1       input
``inv_cpl_itag``           5       tag of the completed invalidation
========================== ======= ===============================================================

Bus, ring, clocks and test (west, east and north edges)

======================== ======= ======= ==============================================================
signal                   width   edge    meaning
======================== ======= ======= ==============================================================
``bus_in_data``          512     west    input, link read data
``bus_in_ctrl``          32      west    input, link control
``bus_out_data``         512     east    output, ``bus_in_data`` two ``clk`` cycles later
``bus_out_ctrl``         32      east    output, ``bus_in_ctrl`` two ``clk`` cycles later
``ring_in_valid``        1       north   input, ring word present
``ring_in_data``         32      north   input, ring word
``ring_out_valid``       1       north   output
``ring_out_data``        32      north   output
``clk``                  1       north   main clock
``ring_clk``             1       north   ring clock
``rst_n``                1       north   main domain reset, active low, asynchronous assertion
``ring_rst_n``           1       north   ring domain reset, active low, asynchronous assertion
``scan_en``              1       north   scan shift enable
``test_mode``            1       north   test mode, bypasses the reset synchronizers
``scan_in``              8       north   scan chain inputs
``scan_out``             8       north   scan chain outputs
======================== ======= ======= ==============================================================

In the functional mode ``scan_en`` and ``test_mode`` are low and ``scan_in`` is ignored.

Translation
-----------

A translation is looked up by the key (PASID, page ``va[63:12]``, privileged). The set of a key is ``va[20:13]`` in the
bank that ``va[12]`` names, whatever the PASID. A translation fetched for one privilege mode never serves the other
mode, so a privileged and a non-privileged request to one page are two lookups, two misses
and two ATS requests. The array keeps, with each translation, the permissions granted (read, write, execute), the
translation's size, and the permissions that its ATS request asked for (write when ``no_write`` was low, execute).

A request needs read permission if it is a read, write permission if it is a write, and in addition execute permission
if ``execute`` is set. The outcome of a lookup that finds the key:

===================================================== ==============================================
translation held                                      outcome
===================================================== ==============================================
every needed permission granted                       status 0 with the translation
write needed, not granted, not asked for              upgrade miss asking for write
execute needed, not granted, not asked for            upgrade miss asking for execute
a needed permission not granted although asked for    status 1, no miss
read needed and not granted                           status 1, no miss
===================================================== ==============================================

When a row that denies and a row that upgrades both apply, the request is denied. An upgrade miss also asks for every
permission that the held translation had asked for, and its fill replaces the held translation. A lookup that does
not find the key is a miss.

A fill takes the way chosen at its miss's lookup: the way that holds the key for an upgrade, else the lowest way of
the set that was empty or had a parity error at that lookup, else a way taken round robin within the lane. A fill
therefore never replaces a held translation while its set has an empty way. Two misses of one set that are
outstanding together may choose the same way, so the later fill replaces the earlier one. A replaced translation is
fetched again at its next miss.

A miss merges into an outstanding miss entry with the same key that is not stale and whose ATS request asked for at
least the permissions that the new request needs (write, execute). A miss also merges into an entry whose completion
has arrived, until the entry is freed once every request merged into it has its outcome, and it gets that outcome.
Otherwise it allocates a free entry and the block
sends one ATS request with ``no_write`` low if the request is a write, ``execute`` as the request's, ``privileged`` as
the request's and ``tag`` the entry index. Requests that merge share that ATS request. When no entry is free, or the
number of entries in use has reached ``MISS_LIMIT``, the request is replayed (when both lanes allocate in one
cycle, lane 1 replays unless there is room for two): it re-enters lookup later and is then
treated as a new lookup. Outstanding ATS requests never exceed ``MISS_DEPTH`` entries and each tag is in use by one
entry at a time.

A completion answers the entry named by its tag. Its outcome for each waiting request:

=================================================================== ============================================
completion                                                          outcome for each waiter
=================================================================== ============================================
status 0, ``privileged`` equal to the mode asked, permissions held  status 0 with the completion's address
status 0, ``privileged`` equal, a needed permission missing         status 1
status 0, ``privileged`` differs from the mode asked                status 1, nothing is stored
status 1, 2 or 3                                                    status 2, nothing is stored
=================================================================== ============================================

A completion with status 0 and a matching mode is stored in the array, and later lookups of its key hit it, until it is
replaced or invalidated. A completion whose tag names no entry that waits for one is accepted and discarded.
``ats_cpl_ready`` can be low for any number of cycles. Completions can arrive in any order. They enter a two-entry
buffer beside the pins, whose entries load only from the pins and whose ``ats_cpl_ready`` comes from a register, so
the pins reach nothing else; the buffer adds no cycle to the fill.

Translations larger than 4 KB are stored as the 4 KB page that was asked for, with their size kept for invalidation.
Lookups of other pages of a large translation miss and are fetched again.

Array rows and payload rows carry parity. A parity error in an array row is handled as a miss. The row is not used again, is the first victim of
the next fill of its set, and is cleared by the next invalidation walk. A parity error in a payload row gives status 3
on that response. Neither can occur in normal operation, because every row
is written before it is read.

Ordering
--------

Requests are ordered by their acceptance: in one cycle, port 0's request is older than port 1's. Within a stream, a
response is held while an older request of the stream that is a write has not yet completed its response handshake,
unless the held request is itself a write with ``relaxed`` set. Reads never hold other requests. A request counts as
unreleased until its response handshake, faults included.

A response leaves on the port that ``va[12]`` names, and each port sends its responses in the order in which the block
selects them. So a held request is released once the youngest older write of its stream has been selected on the same
port and no older write of the stream is left behind that write (the same-port rule): every older write then completes
its handshake on that port before it. A relaxed write selected while an older write of its stream still waits
releases nothing. The rule changes no order at the ports, only how soon a held response may follow. Among requests that are not held the order of responses is
free, so reads pass reads, writes and relaxed writes pass reads, and relaxed writes pass writes. Streams never hold each
other. No numbering limits how far a stream's requests may pass an older write or how long a write may wait.

Latency and throughput
----------------------

Cycle 0 is the cycle in which ``reqN_valid`` and ``reqN_ready`` are both high. A hit that no older write holds has
``rspN_valid`` high in cycle 6 when nothing waits, and in cycle 8 at the latest while every ``rspN_ready`` is high.
After a stall of its port, a hit can also wait for the responses of its bank that became ready before it, one a cycle.

============ ========== ===============================================================================
cycle        stage      bound on waiting
============ ========== ===============================================================================
0            accept     none
1 to 2       I1         at most one cycle, behind an older request of the same bank
2 to 3       L1         none
3 to 4       L2         none
4 to 6       R1         at most one cycle, behind another response of the same bank selected earlier
5 to 7       R2         none
6 to 8       output     ``rspN_valid`` high
============ ========== ===============================================================================

An accepted request takes the lookup lane of its bank before fills, replays and wake-ups, which use only cycles that
requests leave free. One that has waited 32 cycles takes a lane cycle by force, and ingress takes no request in the
two cycles before, so an accepted request still waits at most one cycle for its lane. A fill and a wake-up share a
forced cycle. When a replay and a fill or wake-up both wait 32 cycles, the one that reached 32 first, or the replay in
a tie, takes the forced cycle and the other the next. Ingress also takes no request while either payload bank has
fewer than two free positions. When both ports present requests of one bank, ingress lowers both
ready outputs for one cycle after the conflict, so same-bank traffic runs at one request per cycle. A hit that no write
holds wins release selection over every other response of its bank. Responses that became ready otherwise (woken
waiters, requests whose hold ended, replays) are selected round robin, and if one of them has waited 32 cycles, ingress
takes no request for two cycles. A replay that waits for its payload read counts in that valve too. Hits to
alternating banks from both ports are accepted at two a cycle.

Ordered writes of one stream that hit and leave on one port are selected one a cycle, each in the cycle after the write
before it, so they leave one a cycle while that port's ``rspN_ready`` is high. A request held by a write that leaves on
the other port waits for that write's handshake.

Invalidation
------------

The block accepts one invalidation at a time, with ``inv_req_ready`` low until ``inv_cpl`` has been taken. The request
passes a port register beside the pins, so the engine takes it in the cycle after the handshake (its acceptance).
Requests accepted up to the acceptance cycle are looked up before the invalidation starts. From the next cycle until
the ``inv_cpl`` handshake no request is accepted and no response is selected; responses selected up to the acceptance
cycle still leave, at most three on each port.

An invalidation clears every translation of its PASID whose range overlaps the invalidation's range, each translation
by its own size, in both privilege modes. Requests that hold a translation from before the invalidation that overlaps
the range at its own size, have status 0 and have not been selected for response are replayed too. Faulted requests
carry no translation and are not replayed.

Every miss of the invalidation's PASID that is outstanding at the acceptance becomes stale, whatever its page, since
its completion may carry a translation that the host has changed, of a size not known before it arrives; a miss is
outstanding until its entry is freed, so the requests still waiting on a completion that arrived before the
acceptance are replayed too. The
completion of a stale miss is discarded whenever it is taken, before or after ``inv_cpl``, and the miss's waiting
requests are replayed, so that a fetch made after the acceptance answers them; a stale miss takes no new request.
Until the stale marking has passed every miss entry, at most ``MISS_DEPTH`` + 16 cycles after the acceptance, a miss of that PASID allocated after the acceptance may become stale too, and a completion of that PASID
taken in that time may be discarded in the same way. A completion taken before the acceptance may still reach its
waiters. Once the marking has passed, a completion of a miss that is not stale reaches its waiters whatever its
outcome, a failure or a grant of the other mode included, since its ATS request left after the host's change. A miss
entry and its ATS tag are freed only after its completion has arrived, so a tag is never reused while the host may
still answer it.

``inv_cpl`` is sent when the array and every request have been cleared, every replay that was pending when both walks
ended has re-entered lookup, and every response selected before the invalidation began has completed its handshake;
it does not wait for completions. While every ``rspN_ready`` is high, ``inv_cpl_valid`` rises at most 1,000 cycles
after the acceptance, whatever the misses outstanding and the host's latency.

The link side changes the host's mapping before it sends the invalidation, so the completion of an ATS request that
left after the acceptance carries the new translation, while one that the host sent before its change may reach
``ats_cpl`` at any time, since a posted request may pass a completion. Responses that complete their handshake before
``inv_cpl`` may carry the old or the new translation. No response after the ``inv_cpl`` handshake carries a
translation that the invalidation covered, or the outcome of a discarded completion.

Where requests meet
-------------------

===================================================================== ============================================================
case                                                                  outcome
===================================================================== ============================================================
two misses to one key in consecutive cycles                           one ATS request, both served by its completion
a miss to a key in the cycle its completion arrives                   served by that completion, no second ATS request
a read miss, then a write to the page                                 two ATS requests, the second with ``no_write`` low
privileged and non-privileged requests to one page                    separate ATS requests and translations
a lookup while a fill of its key is in progress                       either a hit or a merge, with the same translation
two ways of one set holding one key after such a race                 both hold the same translation, the lowest way is used
a completion for a stale entry                                        discarded, its waiters replayed
requests of one bank on both ports in one cycle                       port 0 is looked up first
two responses ready in one bank                                       one per cycle, an unheld hit first, otherwise order free
an invalidation and a request in one cycle                            the request is looked up before the invalidation starts
an ATS completion and an invalidation of its PASID                    the entry is stale, so the completion is discarded
two invalidations                                                     the second waits for the first's completion
===================================================================== ============================================================

Ring node and registers
-----------------------

The configuration registers and counters are reached over the chip's register ring on ``ring_clk``. The ring carries
one 32-bit word a cycle with no back-pressure, and the block's ring output is registered, so each word passes the
block in one ``ring_clk`` cycle. A packet is two words on consecutive cycles: a header, then a data word.

======= ============= ===================================================================
bits    field         meaning
======= ============= ===================================================================
31      response      set by the node that served the packet
30      write         write (1) or read (0)
29:24   hop count     nodes to pass before the one addressed
23      error         set with response when the address is not mapped, cleared otherwise
22:16   zero
15:0    address       byte address, a multiple of 4
======= ============= ===================================================================

A node serves a packet whose header has response clear and hop count zero. For a write it stores the data word, for a
read it replaces the data word with the register's value (zero for an unmapped address), and it sets response in the
header it forwards. A node that sees response clear and a hop count above zero decrements the hop count and forwards
the packet. Packets with response set pass unchanged.

============ =============== ============== =========== ==================================================================
address      register        access         reset       fields
============ =============== ============== =========== ==================================================================
0x000        ID              ro             0xD71B0001  revision in bits 7:0 (1 base, 2 final)
0x004        CONTROL         rw             0x1         bit 0 counter enable
0x008        MISS_LIMIT      rw             MISS_DEPTH  bits 5:0, entries usable for misses; 0 acts as 1, values above
                                                        ``MISS_DEPTH`` act as ``MISS_DEPTH``
0x00C        PREFETCH_ENABLE rw             0           final revision only: bit ``s`` of bits 15:0 enables prefetch
                                                        for stream ``s``
0x010        STATUS          ro                         bit 0 main domain ready, bit 1 configuration transfer in progress,
                                                        bit 2 snapshot in progress
0x014        SNAPSHOT        wo, reads zero             writing bit 0 as 1 copies every counter into its
                                                        snapshot register
0x020        LOOKUPS         ro             0           requests accepted
0x024        HITS            ro             0           requests whose first lookup hit with every permission granted
0x028        MISSES          ro             0           lookups that allocated or merged, upgrades included
0x02C        MERGES          ro             0           misses merged into an outstanding entry
0x030        ATS_REQUESTS    ro             0           ATS requests sent
0x034        FAULTS          ro             0           responses with nonzero status
0x038        INVALIDATIONS   ro             0           invalidations completed
0x03C        REPLAYS         ro             0           replays that re-entered lookup
0x040        PREFETCHES      ro             0           final revision only: probes that allocated a miss entry
0x044        PREFETCH_DROPS  ro             0           final revision only: probes dropped
============ =============== ============== =========== ==================================================================

An address is mapped when it is word aligned and names a register of the table. Writes to read-only registers are
ignored and answered without error. Bits outside the listed fields read zero and ignore writes. A header whose data
word is missing (``ring_in_valid`` low in the next cycle) is still answered, and a write then stores nothing. Header
bits 22:16 pass unchanged.

Counters are 32 bits wide, wrap, count on ``clk`` while CONTROL bit 0 is set, and read as their snapshot. A read
returns the snapshot taken by the last completed SNAPSHOT write, so software writes SNAPSHOT, waits for STATUS bit 2 to
clear and then reads. Counter reads return zero while a snapshot is in progress (STATUS bit 2 high) and while the main domain is in reset
or in its clear walk (STATUS bit 0 low), except that a read served within three ``ring_clk`` cycles of the assertion of
``rst_n`` can return the old snapshot, zero or a mix of the two.
Configuration written over the ring reaches the main domain at most 10 ``ring_clk`` cycles after the later of the
write and the release of either reset.

Resets
------

Each reset is asserted asynchronously and released through its own synchronizer.

``rst_n`` resets the whole main clock domain, which it shares with the link layer and the accelerator logic on ``clk``.
Translations, miss entries, requests, responses, the invalidation in progress and counters are lost, and ATS requests
and invalidations in flight are abandoned on both sides, so no completion for a tag from before the reset arrives after
it. The synchronized reset reaches each unit through a register of its own, so it takes effect at the first rising edge
of ``clk`` after the assertion: every ready output of the main domain is low from that edge, and every valid output
from the next. After the release
the block clears the array in a walk of 256 cycles. Every ready output stays low until the walk ends, and all rise
together: counting the first rising edge at which ``rst_n`` is high as edge 0, a request presented with
``reqN_ready`` high is first accepted at edge 260. The ring
node keeps running and its configuration registers keep their values, which the main domain takes again after the
reset. The bus pass-through is not reset.

``ring_rst_n`` resets the ring domain alone. It reaches the node through a reset register, so it takes effect at the
first rising edge of ``ring_clk`` after the assertion, and a header sampled at that edge may still be served. From the
next edge on, ring words pass the block unchanged while the reset is asserted, because the forwarding register has no
reset, and after the release the node serves no packet until it has seen a cycle with
``ring_in_valid`` low, so a packet cut by the reset is never misread. Counting the first rising edge of ``ring_clk``
at which ``ring_rst_n`` is high as edge 0, that cycle counts from edge 3 on, and the first packet served is the first
whose header arrives after it: a header at edge 4 is served when ``ring_in_valid`` was low at edge 3, and a header at
edge 3 or earlier passes unchanged. Configuration registers return to their reset values, which the main domain
takes as a configuration change while it keeps translating. Counters keep counting.

A request presented in the first cycle in which ``reqN_ready`` is high after either reset is accepted and served.

Bus pass-through
----------------

``bus_out_data`` and ``bus_out_ctrl`` equal ``bus_in_data`` and ``bus_in_ctrl`` of exactly two ``clk`` cycles earlier,
in every mode but scan shift. The stages have no reset and no enable.

Prefetch (final revision)
-------------------------

The final revision fetches the translation of the page after two consecutive misses of a stream before a request asks
for it. Prefetch is enabled for each stream by its bit of PREFETCH_ENABLE. With every bit clear since the last
``rst_n``, or since no probe has waited and no prefetch's entry has been outstanding after the last clear, the final
revision behaves at every port as the base revision, except that ID reads revision 2 and the addresses of
PREFETCH_ENABLE, PREFETCHES and PREFETCH_DROPS are mapped. In the base revision they are unmapped.

A miss of a stream is a lookup of one of its requests that merges into an outstanding entry or allocates one, as
MISSES counts them: first lookups and replays alike, upgrades included. A lookup that hits, is denied or goes to replay
for want of an entry is not a miss. For each stream the block keeps the key (PASID, page ``va[63:12]``, privileged) of
its last miss. A miss is consecutive when its PASID and privilege mode equal those of the stream's last miss and its
page is that page plus one. Pages are 4 KB pages whatever the size of the translations, so the misses of the 4 KB pages
within a 2 MB translation, which section Translation fetches one by one, are consecutive too. A stream's misses are
taken in the order of their lookups. When both lanes decide misses of one stream in one cycle, which are on pages of
different banks, they are taken in ascending page order. Each miss then becomes the stream's last miss, whatever its
stream's enable.

A consecutive miss of a stream whose enable is set makes a probe for the next page. The probe asks for the page
plus one, with the miss's PASID and privilege mode, for write when the miss's request is a write, and for execute when
it has ``execute`` set. A miss on the last page (``va[63:12]`` all ones) makes no probe, the first page is not
consecutive to the last, and a stream makes at most one
probe in a cycle, that of its later consecutive miss. The enable is taken as the main domain holds it in the cycle
after the miss is decided, and clearing it cancels no probe already made. Probes are not requests: they have no release position, no
response and no tag, count in none of LOOKUPS, HITS, MISSES, MERGES and REPLAYS, and make no misses of their own.

A probe waits for a lookup cycle of its page's bank that no request, replay or fill takes. It never takes one by force
and never pauses ingress. Each bank holds one waiting probe, and a newer probe of the bank replaces it. A probe's lookup
ends in one of these outcomes:

======================================================================= ===============================================
the probe's lookup finds                                                outcome
======================================================================= ===============================================
a translation of its key in the array, whatever its permissions         dropped
an entry of its key that is not stale, whatever that entry asked for,   dropped
including one allocated by the lookup of its bank one cycle before
neither, with at least four entries free                                allocates an entry and sends one ATS request
neither, with fewer entries free                                        dropped
======================================================================= ===============================================

A row with a parity error does not hold its key, as for requests. Free entries are ``MISS_LIMIT`` less the entries in
use, counted at the start of the probe's decision cycle, before the allocations and frees of that cycle. An entry is
in use from its allocation until it is freed, stale entries and prefetched ones included, so with a ``MISS_LIMIT``
of three or less no probe allocates. A miss decided in the same cycle by the other lane is served as in the base
revision: it never replays because a probe allocated.

The ATS request of a prefetch is issued like any other, with the probe's page, PASID, mode and asked permissions and
the entry index as its tag. A later miss of its key merges into the entry by the rules of section Translation, in
particular when the entry asked for the permissions that the miss needs, and waits for the completion like any merge.
A completion of a prefetch that grants read is stored in the array as section Translation says, in the way that the
probe's lookup chose as a miss's does, so a prefetch replaces a held translation only where its set had no empty way.
One that grants no read is not stored, so no denial is kept for a page that no request asked for. Either way it serves
the requests that merged into its entry, with the outcomes of the completion table, and wakes nobody else. The entry
is freed as any other: only after its fill has written the array, or its completion was discarded, and no waiter
refers to it, so a lookup of its key in between merges into it.

An invalidation treats a prefetch's entry as any other miss (section Invalidation): when the entry is stale, its
completion is discarded and the requests merged into it are replayed. A probe in lookup at the invalidation's
acceptance finishes its lookup. Probes waiting at the acceptance are dropped, and none is made until ``inv_cpl`` has
been taken. For a miss decided within three cycles before the acceptance, whether its probe is made, dropped or
allocates is free; an entry it allocates is treated as any miss of its PASID (section Invalidation).

``rst_n`` loses every stream's last miss, every probe and every prefetch's entry with the rest of the main domain, so
the first miss of a stream after the reset is never consecutive. PREFETCH_ENABLE reaches the main domain again as all
configuration does, before the clear walk ends. ``ring_rst_n`` clears PREFETCH_ENABLE, which the main domain takes as a
configuration change: probes already made and the streams' last misses are kept, and no probe is made after the change.

Each probe is counted once, when it allocates (PREFETCHES) or is dropped for any cause above, a newer probe and an
invalidation included (PREFETCH_DROPS). Probes dropped by ``rst_n`` are lost with the counters. ATS_REQUESTS counts the
requests of prefetches too, so at a quiet point, with counting enabled since the last reset, ATS_REQUESTS equals
MISSES less MERGES plus PREFETCHES.

Probes use lookup cycles that requests leave free and no release resources, so section Latency and throughput holds
with prefetch enabled. A prefetch's fill is a fill like any other, and takes a lookup cycle by force after the same
wait.

===================================================================== ============================================================
case                                                                  outcome
===================================================================== ============================================================
a miss of the prefetched key in the cycle after the probe allocates,  merges through the bypass, one ATS request
needing no more than the probe asked for
a miss of the probe's key decided in the cycle before the probe's     the probe is dropped, one ATS request
a probe and a miss of the other bank decided with four entries free   both allocate
a probe and a miss of the other bank decided with three entries free  the probe is dropped, the miss allocates
a miss of the prefetched key in the cycle its completion arrives      served by that completion, no second ATS request
a write miss of a page that a read's prefetch holds outstanding       a second ATS request with ``no_write`` low
misses of one stream, PASID and mode on pages p and p + 1 in a cycle  one probe, for p + 2, whatever the stream's last miss
an invalidation accepted while a probe waits for its lane             the probe is dropped
===================================================================== ============================================================
