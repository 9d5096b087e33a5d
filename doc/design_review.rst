Fretsaw-DTLB design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was
shown with a failing case and fixed in the plan. The table names the test or run that covers it. Bench runs are named
as in the testbench's run list.

First review of the plan
------------------------

==== ========= ====================================================== ================================================== ==========================================
id   severity  failing case                                           fix                                                test or run
==== ========= ====================================================== ================================================== ==========================================
R1   serious   a write selected but stalled on ``rsp0`` counted as    a position is unreleased until its response        bench ``ordering`` (one response port
               released, so a younger read of its stream left on      handshake                                          stalled), pipeline model
               ``rsp1`` first
R2   serious   positions allocated after lane arbitration, so a       allocate the position at acceptance, port 0        bench ``ordering`` (fill or bank conflict
               read delayed less than an older write took the older   first                                              delaying the older request), pipeline model
               position
R3   serious   a write merged into a read miss asked with             merge only into an entry that asked for at least   bench ``permissions``, message model
               ``no_write`` high and faulted on a writable page       the new request's permissions; upgrade fills
                                                                      overwrite the way that hit
R4   serious   registered outputs, same-bank traffic, fills and       remove a stage, oldest-first lanes, fills in free  workload figure ``max_hit_latency_cycles``,
               wake-up bursts pushed an unheld hit to 9 to 22 cycles  cycles, urgent unheld hits at release, valve       bench ``latency``
R5   serious   entries pinned until their waiters released, so a      wake-up writes the page into each waiter's row     bench ``deadlock``, message model
               full miss file behind stalled writes deadlocked        and frees the entry, independent of release order
R6   serious   a response selected before an invalidation left        stall release selection, complete only after       bench ``invalidate``, message model
               after its completion with the old translation          earlier selections handshake; stale entries leave
                                                                      the CAM
R7   serious   a main reset alone reused an ATS tag still answered    ``rst_n`` resets the whole main domain on both     bench ``main_reset``, ``ring_reset``,
               by the host; a ready output high at the reset edge     sides; ready outputs forced low by the reset       four-state simulation after reset
R8   serious   the east region was over 90% dense and the bus         regions sized from an area table at 65% at most    first placement: density map and region
               columns fell in the compare channels                                                                      utilisation from the floorplan check
R9   moderate  the bus was planned on M5, which runs vertically       budget the crossing on M6, narrow its straps in    global-route congestion map of the first
                                                                      the bus band                                       routed layout
R10  moderate  counters on ``ring_clk`` saw a tenth of the hits       counters on ``clk``, read through a snapshot       bench ``ring``
R11  moderate  the miss-file loop omitted clock to output, OCV,       CAM in L1 on a key registered in the west          placed timing of the loop at the chosen
               setup and wire, leaving at best 64 ps                  region, bypass, precomputed free count             depth and at depth 48
R12  moderate  macro inputs needed about 20 ps more hold at FF,       count hold buffers in the area table, or take      fast-corner hold after the clock tree
               2,900 to 7,100 buffers unbudgeted                      macro clocks early
R13  moderate  a stream blocked behind its own outstanding miss       positions from a shared pool, freed at their       bench ``ordering``
               after sixteen requests                                 handshake
R14  moderate  a merge in the completion cycle was never woken        free an entry only when no waiter refers to it;    bench ``merge``, pipeline model
                                                                      the completing entry takes part in the merge
==== ========= ====================================================== ================================================== ==========================================

Second review of the plan
-------------------------

==== ========= ====================================================== ================================================== ==========================================
id   severity  failing case                                           fix                                                test or run
==== ========= ====================================================== ================================================== ==========================================
S1   serious   with per-stream sequence numbers of 9 bits, a write    ordering by predecessor-write links, with no       bench ``ordering`` (a write waits a long
               waiting 1 us while 300 relaxed writes of its stream    number to wrap                                     ATS round trip while over 300 relaxed
               passed made a younger read look older than the write                                                      writes pass, then a read must wait)
S2   serious   a non-privileged read merged into a privileged miss    the privilege mode is part of the key in the       bench ``permissions``
               and used permissions that the host gave only for the   array and the miss file
               privileged mode
S3   serious   a new unheld hit waited behind 60 eligible reads of    unheld hits are urgent at release, the rest are    bench ``latency`` (backlog of 60 held
               its stream because each stream offered only its        taken round robin with the 32-cycle valve           reads released at once, then a new hit)
               oldest position
==== ========= ====================================================== ================================================== ==========================================

Review of the changed plan
--------------------------

The plan's ordering mechanism, privilege-mode key and release arbitration changed after the second review, and the
changed plan was reviewed the same way.

==== ========= ====================================================== ================================================== ==========================================
id   severity  failing case                                           fix                                                test or run
==== ========= ====================================================== ================================================== ==========================================
F1   serious   a write accepted in the cycle of its stream's only     link to the tail as it stands after the cycle's    bench ``ordering``, pipeline model
               write's handshake linked to the freed position and     releases; port 1 sees port 0's write
               later deadlocked with its reuse
F2   serious   a stale entry freed with its ATS request outstanding   free an entry only after its completion arrived    bench ``invalidate``, message model
               was reallocated with the same tag and took the old
               completion
F3   serious   a response selected during an invalidation left after  no release selection from the invalidation's       bench ``invalidate``
               ``inv_cpl`` with the old address                       acceptance to its completion
F4   serious   two forced fills under sustained same-bank hits made a a forced lane cycle lowers both request readies    bench ``latency``
               hit wait three cycles for its lane                     the cycle before
F5   moderate  ordered writes of one stream released one per three    not taken: the rule as proposed lets a read pass a open; message model counterexample
               cycles and filled the positions                        write when a relaxed write stands between them     (``SAME_PORT_RULE``)
F6   moderate  ready inputs seen only through a register halved the   ready inputs drive register enables directly       bench protocol assertions on every port
               response rate or let a request in after an
               invalidation's acceptance
F7   moderate  two lanes allocated past ``MISS_LIMIT`` or shared the  registered room-for-one and room-for-two flags and bench ``deadlock`` with ``MISS_LIMIT``
               last free tag                                          two free indices
F8   moderate  a completion taken before an invalidation filled after completions taken but not stored become stale      bench ``invalidate``
               the array walk
F9   moderate  a replay waiting for a payload read starved under      a waiting replay counts in the valve               bench ``latency``
               sustained hits
F10  moderate  a ring reset released mid-packet decoded a data word   forwarding register without reset, serve only      bench ``ring_reset``
               as a header                                            after an idle cycle
==== ========= ====================================================== ================================================== ==========================================
