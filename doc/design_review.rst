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
F5   moderate  ordered writes of one stream released one per three    same-port rule in the corrected form: only a write bench ``ordering`` (ordered-write rate,
               cycles and filled the positions                        with no older write left behind it releases its    case F5), pipeline model
                                                                      successors on its port (release 1.2); the form     (``SAME_PORT_RULE``)
                                                                      first written let a read pass an older write
                                                                      through a relaxed write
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

Review of the final revision's plan
-----------------------------------

The prefetch of the final revision changes the miss file's allocation, so the changed plan (section Prefetch (final
revision) of the interface specification and section Final revision of the specification) was reviewed the same way.
Each fix below now stands in the plan; the base RTL already frees an entry only after its fill (P1) and takes the
lowest and highest free entries (P7). Each finding has a case in the final revision's bench, listed after the table.

==== ========= ================================== ======================================================== ================================================== ==============
id   severity  finding                            failing case                                             fix                                                test or run
==== ========= ================================== ======================================================== ================================================== ==============
P1   serious   a prefetch entry that no request   stream 0 misses 0x100 and 0x101, its probe of 0x102      free an entry only after its fill has written the  below
               merged into is freed when its      allocates entry 2, and the completion for tag 2 is taken array or its completion was discarded, and no
               completion arrives, before its     in cycle 300 while port 0 keeps bank 0's lane busy, so   waiter refers to it; a lookup in between merges;
               fill writes the array              the fill is forced in 332; a miss of another page in 301 add the case to section Where requests meet
                                                  reuses entry 2, whose key and way the fill still needs,
                                                  and a read of 0x102 in 305 finds neither entry nor
                                                  translation and sends a second ATS request
P2   moderate  the final revision with every bit  ``MISS_LIMIT`` 8, stream 0 enabled; misses of 0x100 and  state the equivalence for every bit clear since    below
               of PREFETCH_ENABLE clear does not  0x101 make a probe of 0x102 that waits behind bank 0     ``rst_n``, and after a clear only once every probe
               behave as the base after a bit is  hits; PREFETCH_ENABLE is cleared; the probe then         made before it has ended and every prefetch entry
               cleared                            allocates and sends an ATS request that no request asked has been freed
                                                  for, and of six further misses the sixth replays where
                                                  the base allocates
P3   moderate  a prefetch stores a denial for a   reads of 0x1FE and 0x1FF, the last pages of a buffer,    store a prefetch's completion only when it grants  below
               page that no request asked for     make a probe of 0x200, answered with status 0 and no     read, otherwise serve its waiters and discard it;
                                                  read permission; the link side then maps 0x200 without   or require that the link side invalidates every
                                                  an invalidation, which the interface does not forbid; a  change of mapping, first mappings included
                                                  read of 0x200 gets status 1 from the array with no ATS
                                                  request, where the base asks the host
P4   minor     the register of the page after a   misses of pages 0xFFFFFFFFFFFFE and 0xFFFFFFFFFFFFF,     clear the register's valid bit on the              below
               stream's last miss wraps after the then of page 0 with the same PASID and mode: by the text incrementer's carry, and state that a miss on the
               last page                          page 0 is not consecutive, while a 52-bit register       last page leaves its stream with no next page
                                                  written with the page plus one holds 0 and probes page
                                                  1; the case row for pages p and p + 1 in one cycle also
                                                  omits p + 1 being the last page
P5   minor     the bypass's use of the asked      a read probe of 0x102 allocates in cycle u and a write   limit the first row to a miss that needs no        below
               permissions is not given for       of 0x102 reaches L2 in u+1: the first prefetch case row  permission beyond the probe's; state that the
               probes                             says it merges, the sixth row and section Translation    bypass compares the CAM key, whose write and
                                                  give a second ATS request; a write probe one cycle       execute bits are clear for a probe
                                                  behind a read miss of 0x102 allocates a second entry if
                                                  the bypass compares the probe's asked bits, against the
                                                  outcome table
P6   minor     a probe at an invalidation's       a miss decided in L2 in cycle t and an invalidation      give the outcome by the cycle of the miss's L2     below
               boundary has its outcome given by  accepted in t+1 (probe made in the acceptance cycle:     against the acceptance, or state that a probe made
               internal states, not by cycles     dropped and counted, or never made), t+2 (probe in its   within three cycles before the acceptance may
                                                  register and offered to I1: waiting or in lookup) or t+3 allocate or be dropped, counted once either way
                                                  (its CAM meets an entry of the range turning stale:
                                                  dropped or allocates); the ATS request and
                                                  PREFETCH_DROPS differ
P7   minor     the plan gives two rules for the   entries 0 to 19 in use, a probe in lane 0 and a miss in  state one rule; with the two lowest, select lane   below
               entries that two allocations of    lane 1: section Pipeline registers the two lowest free   1's index from lane 0's need and a registered
               one cycle take                     indices (20 and 21), section Final revision takes the    term, and include the index path in the first
                                                  lowest and the highest (20 and 23); with the two lowest, placed timing of the loop
                                                  lane 1's index follows lane 0's allocation, now gated by
                                                  the probe bit and the four-free flag, a late term that
                                                  the loop's depth argument leaves out
P8   minor     the identity of ATS_REQUESTS holds with ``ats_req_ready`` low a miss allocates in cycle 10  state the identity for counts taken with CONTROL   below
               only while counting stays enabled  and counts in MISSES; CONTROL bit 0 is cleared before    bit 0 set since the last ``rst_n``
                                                  ``ats_req_ready`` rises in cycle 100, so the request is
                                                  not counted; with counting enabled again, at a quiet
                                                  point ATS_REQUESTS is one below MISSES less MERGES plus
                                                  PREFETCHES
==== ========= ================================== ======================================================== ================================================== ==============

Each finding's case in the final revision's bench (bench document, Runs of the final revision):

==== ======================= =========================================================================================
id   run                     case and what it checks
==== ======================= =========================================================================================
P1   ``prefetch``            case P1: a prefetch's completion taken while hits keep its bank's lane busy, a miss of
                             another page two cycles later and a read of the page 5 to 27 cycles later; one ATS
                             request, the read gets the prefetch's translation, the other miss takes another entry
P2   ``prefetch``            case P2: ``PREFETCH_ENABLE`` cleared while the probe waits behind hits; once its entry is
                             free, six misses at ``MISS_LIMIT`` 8 allocate with no replay and no probe
P3   ``prefetch``            case P3: a prefetch answered with status 0 and no read, alone and with a read merged into
                             it; after the host maps the page without an invalidation, a read sends its own ATS
                             request. It failed on the first patch, which stored the denial; the miss file now marks a
                             probe's entry and stores its completion only when it grants read
P4   ``prefetch``            case P4: misses of the last two pages, one after the other and in one cycle, then of page
                             0: no probe
P5   ``prefetch``            case P5: a write one cycle behind a read probe's allocation sends its own request; a
                             write probe one cycle behind a read miss of its page is dropped
P6   ``prefetch_invalidate`` case P6: the second miss decided from one cycle after to four before an invalidation's
                             acceptance; each probe counted once, PREFETCHES equal to its ATS requests
P7   ``prefetch``            case P7: entries 0 to 19 in use; a probe in lane 0 takes entry 20 and a miss in lane 1
                             takes 23
P8   ``prefetch_reset``      case P8: counting cleared with a miss in flight leaves ATS_REQUESTS one below the
                             identity; after ``rst_n`` the identity holds, with a merge and a prefetch
==== ======================= =========================================================================================

These cases were worked through the changed plan without a fault:

- misses of pages p and p + 1 of one stream in one cycle, which make one probe for p + 2, and misses of two streams in
  one cycle, whose probes always fall in different banks because a miss in lane b probes a page of bank 1 - b
- a probe and a miss of one key, which share a lane, so they meet through the bypass one cycle apart and through the
  CAM two or more cycles apart, in either order
- the four-free count with four, three and one entries free, with both lanes probing, with an entry freed in the
  decision cycle, and with ``MISS_LIMIT`` lowered below the entries in use, whose negative count must not wrap in the
  RTL's subtraction
- a probe whose key only a stale entry holds, which allocates a second entry after ``inv_cpl``
- a write miss after a read prefetch, whose two fills may take one way, the later fill remaining
- privileged and non-privileged misses of one stream, which are never consecutive to each other
- the 4 KB pages of a 2 MB translation, each fetched and probed as its own page
- an invalidation while a probe waits, is in lookup or has allocated, where an allocation after the acceptance sends
  its ATS request after the host's mapping changed
- ``rst_n`` with probes in flight, and ``ring_rst_n``, under which probes are still made until the cleared
  PREFETCH_ENABLE reaches the main domain after the release
- PREFETCH_ENABLE cleared and set again, after which the first miss can be consecutive to one decided while disabled
- ATS tag reuse after a prefetch's completion, and each probe counted once in PREFETCHES or PREFETCH_DROPS
- the loop, whose new terms are registered apart from one more OR input on lane 1's need of lane 0
- two lookups a cycle and the 8-cycle hit bound, since a probe takes only lane cycles that requests leave free, is
  not counted by the valves and writes no payload row
- the area table's sums and the utilisation of about 51.4% in the frozen core

Review of the late 2 MB completion change
-----------------------------------------

A reviewer who had no part in the change read the specification, the interface specification, the
microarchitecture, the miss file's and invalidation engine's RTL, the first form of the rule (every record compared
from the mark state to ``inv_cpl``) and the ECO plan, and ran three directed cases of its own in the simulator on
both revisions with the change. It did not read the prefetch unit, the walks in detail, the flow scripts or the
routing. Each finding below has its failing case, the fix that the change took and the test or run that covers it.

==== ========= ====================================================== ================================================== ==========================================
id   severity  failing case                                           fix                                                test or run
==== ========= ====================================================== ================================================== ==========================================
E1   serious   a completion taken after the acceptance waited in the  every entry of the PASID is stale from the         pipeline model ``pipeline_size``; bench
               skid buffer behind its bank's busy record while the    marking on, so such a completion is discarded      case early completion
               settle state ended, and was stored after               whenever it arrives; the settle state waits for
               ``inv_cpl`` with its 2 MB size                         no completion
E2   serious   a completion that the host sent before its change and  every miss of the PASID outstanding at the         pipeline model ``pipeline_size``, with no
               that arrived after ``inv_cpl`` was stored with its     acceptance is marked stale, whatever its page;     host deadline; bench 2 MB case, a
               size; the block does not wait for answers to requests  the interface specification no longer asks the     completion taken 3 cycles after the
               outstanding at the acceptance                          host for a deadline                                ``inv_cpl`` handshake
E3   moderate  a miss of a page in the range, fetched while the       no compare runs after the marking, so a miss       bench case invalidation bound; a count of
               invalidation runs, is fetched again once per round     allocated after it is fetched once                 ATS requests with ``inv_cpl_ready`` low
               trip, so with ``inv_cpl_ready`` held low 57 ATS                                                           was not added to the bench
               requests went out in 3,000 cycles against 2 before
E4   minor     the microarchitecture and the interface specification  both documents describe the settled rule, the      reading of both documents against the
               still described old records and did not state the      settle state's wait and the host's deadline        patched RTL
               window or the host's deadline
E5   minor     scan patterns made on release 1.3's netlists no longer the ``active_old`` and ``skid_old`` registers and  scan shift check on the ECO netlists;
               hold, since ``entry_stale`` and the settle condition   their next-state gates stay, read only by their    no pattern set exists to regenerate
               no longer read the old flags                           own next-state logic and the scan chains; the ECO
                                                                      record names them
==== ========= ====================================================== ================================================== ==========================================
