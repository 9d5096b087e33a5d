Protocol models
===============

The miss file, the release order and the invalidation engine decide whether the block answers every request with a
correct translation in PCIe producer-consumer order. Their protocol is checked by two Murphi models before and beside
the RTL. ``protocol/messages.m`` follows the messages between the requesters, the block, the ATS host and the
invalidation source, one message at a time. ``protocol/pipeline.m`` follows the block clock by clock, with its
position, link, lane, array, miss-file and response registers. With its constant ``PREFETCH`` set it adds the
final revision's prefetch, and with ``SIZES`` set it adds translation sizes, together with the RTL's completion skid
buffer, active records and invalidation states. Both run in the explicit-state model checker rumur
(Debian package ``rumur``). They are not part of CI.

Each model holds the design as the reviewed plan describes it (see the design review), with the points that the plan
leaves open settled as the interface specification settles them, at the smallest size at which requests collide. Each model also keeps broken variants, one constant each, which reproduce failures of the design review and the
models' own findings. Every variant but one was run and fails, and its counterexample is written below as a bench
case; ``SIZE_SETTLE_BUG`` is not caught, see the findings.
The pipeline model's same-port rule is the design's, not the plan's hold, see the findings.

Running
-------

``make model`` runs ``protocol/run.sh``, which takes the build folder as its argument (``build/model`` by default). For
each configuration it generates the verifier with 8 threads (``MODEL_THREADS`` sets another count) and stuttering
deadlock detection, compiles it with ``cc -O2 -mcx16``, runs it for at most 300 s and prints the state count and the
verdict. The script fails when a model reports an error, when a cover is not hit, when a run does not finish, or when
a log has no verdict. It installs nothing, so the ``rumur`` package and a C compiler must be present.

``protocol/run.sh BUILD --bug NAME`` sets the constant ``NAME`` to 1 in the model that has it and passes only when the
checker then reports an error, in the prefetch configuration for a constant whose name starts with ``PREFETCH_``. The
trace is left in ``BUILD/<model>_<name>.log``.

For a constant whose name starts with ``SIZE_SETTLE_`` it does so in ``pipeline_size_bound``, for any other starting
with ``SIZE_`` in ``pipeline_size``. ``make model`` runs the configurations in ``build/model`` and then, in
``build/model_size``, the size variants, which must fail: the ECO's rule (``SIZE_ECO_BUG``) and release 1.3's
(``SIZE_OLD_RECORD_BUG``).

``protocol/run.sh BUILD --only NAME`` checks one configuration. ``make model-same-port`` checks ``pipeline`` alone and
then the same-port rule as first written (``--bug SAME_PORT_RULE``), both in ``build/model_same_port``.

================================ ===================== ===========================================================
configuration                    model                 constants changed
================================ ===================== ===========================================================
``messages``                     ``messages.m``        none
``messages_r5``                  ``messages.m``        ``ENTRY_COUNT=1``, ``POSITION_COUNT=2``
``pipeline``                     ``pipeline.m``        none
``pipeline_capture_wake``        ``pipeline.m``        ``WAKE_AT_CAPTURE=1``, ``STREAM_COUNT=1``
``pipeline_prefetch``            ``pipeline.m``        ``PREFETCH=1``, ``PAGE_COUNT=3``, ``STREAM_COUNT=1``,
                                                       ``ENTRY_COUNT=3``, ``RELAXED_WRITES=0``
``pipeline_size``                ``pipeline.m``        ``SIZES=1``, ``STREAM_COUNT=1``, ``RELAXED_WRITES=0``
``pipeline_size_bound``          ``pipeline.m``        as ``pipeline_size``, with ``HOST_LATENCY=1``,
                                                       ``INVALIDATION_CYCLE_LIMIT=17``
================================ ===================== ===========================================================

Message model
-------------

The requester presents a request (stream, page, privilege mode, read, write or relaxed write) whenever a release
position is free and ingress is not stalled. The lookup is done in the step that accepts the request. It hits, is
denied, merges into a miss entry, allocates one and sends an ATS request, or goes to replay when no entry is free. The
array keeps one row for each key (page, mode) with the write permission granted and the write permission asked for.

The ATS host answers any outstanding request with any of the four completion statuses. A successful completion may
return the other privilege mode, and may grant or refuse write whatever ``no_write`` asked. When the host changed the
page's mapping while the request was outstanding, the completion may carry either mapping, because a posted
invalidation may pass an earlier completion. A completion is captured into its entry, which fills the array when it
succeeds for the mode asked. The entry's waiters are then written one at a time, each with its own outcome, and the
entry is freed when no waiter refers to it.

Each response port has one response register. Any position that is ready and not held can be selected into its port's
register, and the requester takes responses at any time, so a port can stall for as long as the model likes.

The invalidation source changes a page's mapping and sends an invalidation of that page, which the engine takes when
it is idle. Lookups take one step in this model, so the drain is empty, and the stale marking, the array walk and the
position walk are one step. The completion is sent once every replay owed to the invalidation has re-entered lookup
and every response selected before it has been taken.

================================ ====== =====================================================================
item                             size   reason
================================ ====== =====================================================================
streams                          1      the order within a stream; the pipeline model has two streams
pages                            2      one per response port, so an invalidation can cover one key and
                                        miss another
privilege modes                  2      the mode is part of the key
request kinds                    3      read, write, relaxed write
miss entries                     2      two entries are needed to own one key twice
release positions                3      a write, a younger request and one more
requests in a run                3      a chain of a write, a relaxed write and a read
invalidations in a run           1
================================ ====== =====================================================================

Pages and modes, streams, positions and entries are scalarsets, so states that differ only by a renaming are counted
once. The miss file's choice between several entries that can merge, and between free entries, is left open. The
specification's lowest index is one of these choices.

The model leaves out the PASID (another part of the key, like the page), execute (asked and granted by the same rules
as write), ranges and translation sizes (an invalidation covers one page), ``MISS_LIMIT``, parity errors, resets and the
ring. It has no replacement, so a row leaves the array only by an invalidation or by a later fill of its key. Its host
never answers a tag that has no request outstanding, so such a completion is reported as an error instead of being
discarded as the specification says.

Pipeline model
--------------

The pipeline model is one rule a clock cycle. The requester, the host and the invalidation source first choose the
cycle's inputs, then every stage reads the registers of the cycle and writes those of the next.

======== ================================== ============================================================================
cycle    registers                          work in the model
======== ================================== ============================================================================
0        port inputs, tails, positions      accept, port 0 first, into the lowest free position of the payload bank;
                                            the link is the stream's tail after the cycle's handshakes and after
                                            port 0's write; lane arbitration into I1
1        I1                                 the lane's request, replay or fill
2        L1                                 array read and compare, CAM of every live entry that is not stale; a
                                            fill writes the array here
3        L2, last allocation                hit: position ready, payload row written; miss: merge by the CAM result,
                                            or by the bypass of the lane's allocation in the previous cycle, else
                                            allocate, else replay
4        selected register                  R1, one eligible position a payload bank, urgent hits first
5        response register                  R2 loads the response register
6        handshake                          ``rspN_valid``; on a handshake the position is freed and links move back
======== ================================== ============================================================================

Alongside the lanes, the ATS completion is captured, the fill takes a lane cycle that no request takes, and waiters
are written one a payload bank a cycle in cycles in which L2 does not write that bank's payload. The invalidation
engine runs its phases: open (ready still high for one cycle), drain (accepted requests enter their lanes, replays and
fills continue), stop (nothing enters a lane until all lanes are empty), stale marking with the array walk in one cycle,
the position walk one position of each bank a cycle, and finish.

Each cycle each port presents nothing or a request (page, kind, stream). Each response port's ready is chosen while it
has a response. The host answers any outstanding ATS request, with the current mapping or with the one from before a
change that the request raced. The invalidation source sends one invalidation of either page while the engine is idle.
``ats_req_ready`` and ``inv_cpl_ready`` are always high.

================================ ====== =====================================================================
item                             size   reason
================================ ====== =====================================================================
streams                          2      holds and tails are kept apart by stream
banks and pages                  2      one page a bank, one set of one way a bank
positions a payload bank         3      two waiters and a hit in one bank, so a wake-up meets a payload write
miss entries                     2
request kinds                    3      read, write, relaxed write
requests in a run                3
invalidations in a run           1
================================ ====== =====================================================================

The model leaves out the skid buffers and the registered ready: a request is taken only when its payload bank has a
free position, which the specification's ready rule guarantees. It leaves out the 32-cycle valves and forced lane
cycles, the clear walk and resets, parity, the payload read port (replays and the position walk read rows without
conflict), ATS back-pressure, host statuses other than success (the host grants exactly what was asked), privilege
mode, execute, PASID, ranges, translation sizes (see Translation sizes in the pipeline model) and replacement. The
round-robin pointer is replaced by the lowest position, and the array walk of one set takes one cycle. Two ways of one
set never hold one page, because each set has one way.

The plan writes waiters after the array write. The microarchitecture writes them from the capture on.
``WAKE_AT_CAPTURE`` selects the second order, which ``pipeline_capture_wake`` checks with one stream.

Prefetch in the pipeline model
------------------------------

With ``PREFETCH`` set, the pipeline model adds the prefetch as the interface specification gives it in section Prefetch
(final revision), in the cycles of the Fretsaw-DTLB specification's plan. L2 registers each lane's miss that merged or
allocated, with its stream, page and write bit. In the next cycle the detector takes each stream's registered misses in
ascending page order, compares each with the stream's last miss, and loads the probe register of the next page's bank
when the page follows the last miss, a next page exists and the stream is enabled. A probe enters I1 in a cycle that no
request, replay or fill of its bank takes, and only while the invalidation engine is idle. In L1 it reads its page's
row and the CAM without asked permissions. In L2 it is dropped when the row is valid, when a live entry of its page is
not stale, or when the lane's allocation of the previous cycle has its page. Otherwise it allocates the lowest free
entry if ``PREFETCH_FREE`` entries were free at the start of the cycle, and is dropped if not. The bypass register takes
the probe's allocation as it takes a miss's. The invalidation's acceptance drops waiting probes, and the marking treats
a probe's entry as any other. The enable of a stream changes between two cycles, at most ``ENABLE_CHANGES`` times in a
run, and is clear after reset.

================================ ====== =====================================================================
item                             size   reason
================================ ====== =====================================================================
streams                          1      the detector works stream by stream; the base configuration checks
                                        order with two
pages                            3      a pair and the page after it; pages 0 and 2 share bank 0, and page 2
                                        is the last, which makes no probe
miss entries                     3      the pair's second miss holds one, and a probe and a miss of the other
                                        bank then meet on the last two
free entries a probe needs       2      the specification's four, scaled to three entries
request kinds                    2      read and write; relaxed writes matter only for order
positions a payload bank         3
requests in a run                3      a pair and a miss of the prefetched page
invalidations in a run           1
enable changes in a run          1
================================ ====== =====================================================================

The prefetch configuration leaves out, besides what the base configuration leaves out, a second stream, relaxed writes,
``MISS_LIMIT`` (the limit equals the entries), the counters, a newer probe replacing a waiting one (three requests make
at most one probe) and replacement: each page has its own row, so a prefetch never replaces a translation. With
relaxed writes left out, two chained writes can no longer be released in one cycle, so that cover holds trivially in
this configuration. A probe and a miss of one key never meet in one L2 cycle, because the key's bank has one lane: they
meet in adjacent cycles, through the CAM or the bypass, which the covers below reach.

Translation sizes in the pipeline model
---------------------------------------

With ``SIZES`` set, the pipeline model gives each translation a size: 4 KB or large. Pages 0 and 1 lie in one large
region, and they use banks 0 and 1. So this is the smallest configuration where sizes collide: a large translation for
one page holds the other page, which an invalidation names. A row keeps a translation as the page that was asked for,
with its size, so a lookup of the other page misses. Each page has a row of its own. A translation overlaps an
invalidation of page R at its own size when it is R's, or when it is large. The model has one PASID, so every miss
entry is of the invalidation's PASID.

The host answers an outstanding ATS request with 4 KB or large, with the current mapping or with the mapping from
before its change. It changes its mapping and then sends the invalidation, which the model takes in the same cycle
(its acceptance). A request outstanding then may be answered from before the change at any time, also after
``inv_cpl``: for the range's page at either size, for the other page large, which the invalidation covers, or 4 KB,
which equals a current translation. A completion taken in the acceptance cycle may have left the host before the
change too. With ``HOST_LATENCY`` set to N, the host answers every request within N cycles of its allocation whenever
the skid buffer has room.

The completion's path follows the RTL (``dtlb_miss_file``, ``dtlb_invalidate``), cycle by cycle:

* ``ats_cpl_ready`` is low while the two-entry skid buffer is full. A completion enters the buffer in its handshake
  cycle. The buffer's head is captured into its bank's active record in the next cycle or later. It is not captured
  while the marking reads the entries, nor while the bank's record is in use, so a completion can wait in the buffer
  during the marking and behind another entry's record.
* The active record is the entry in states ``CAPTURED``, ``FILLING`` and ``FILLED``, one a bank. It keeps the size and
  its age (``active_age``, the cycles since its capture or its fill, up to 3). A stale entry's completion is captured
  too, and its record fills nothing and sends its waiters to replay, whenever it arrives.
* From the second cycle after the acceptance until the marking has passed every entry, records are compared
  (``record_compare``): in the model the drain, stop and mark states and, a register later, the walk state's first
  cycle. Every record compared becomes stale, whatever its size (``record_clear``), and in that time a record neither
  fills nor wakes in its first cycle (``active_hold``). A completion taken in the acceptance cycle has its record's
  first cycle in the drain at the earliest.
* A record that is not stale requests a fill, which takes a lane cycle that no request and no replay takes, and none
  in the stop, mark and walk states (``issue_hold``). Waiters are written from the capture on, as the
  microarchitecture writes them. A record is freed at age 3 when it is settled (filled three cycles ago, or stale and
  not filled) and no position waits on it. The merges of the cycle count as waiters.

The engine runs the RTL's states. Open and drain are as in the base model, and stop lasts until the lanes are empty.
The mark state has three parts. In its first cycle (``mark_start``) capture still goes on. The marking follows: one
cycle in the model for the RTL's 32, in which capture waits and every entry becomes stale, whatever its page. In the
last compare cycle capture goes on again. So every entry outstanding at the acceptance is stale by the end of the mark
state, and a completion that left the host before its change reaches no waiter. The walk state clears, in its first
cycle, every row that overlaps the range above the larger of the two sizes: no fill can come in the walk. Its position
walk takes one position of each bank a cycle and replays a ready position whose translation overlaps the range at its
own size. It also sees a wake-up written in its own cycle, as the RTL's walk does. The replays pending when the walks
end are owed. The settle state lasts until no replay is owed and no response selected before the invalidation waits;
it does not wait for the skid buffer. The complete state holds ``inv_cpl_valid`` for one cycle, in which the
handshake falls, since ``inv_cpl_ready`` is always high.

At the acceptance every copy that overlaps the range at its own size becomes doomed: rows, hits in L2, positions,
records and completions in the skid buffer. At ``inv_cpl`` every doomed copy becomes dead. A covered completion from
before the change taken after ``inv_cpl`` is dead from the start. The checks of the base model apply: no row holds a
dead translation and no response handshake carries one. Two assertions are added for every configuration: no lookup
finds a dead row, and no waiter is written a dead translation. The size configurations add a third: no waiter is
given the outcome of a completion that may have left the host before its change (``before_change``). The host grants
what was asked, so the outcome is a translation; a failure or a denial would take the same path. So after ``inv_cpl``
no lookup and no response finds a translation that the invalidation covered, and no waiter of a miss outstanding at
the acceptance gets an outcome decided before the change.

The reset rule needs an idle engine, free positions and an empty skid buffer, and stuttering deadlock detection
reports any state that cannot move on. A livelock, a cycle of states in which ``inv_cpl`` never comes, passes both,
and it would pass rumur's ``liveness`` properties too, which ask only that an idle engine stays reachable: the
model's host may always wait, and the invalidation then ends. ``pipeline_size_bound`` therefore bounds the host
(``HOST_LATENCY=1``), keeps every ``rspN_ready`` high while a response waits, and asserts that ``inv_cpl_valid`` rises
within ``INVALIDATION_CYCLE_LIMIT`` cycles of the acceptance. Its covers of a stalled response port and of a late
host are left to ``pipeline_size``. Whether the model can show the ECO's livelock is in the findings.

================================ ====== =====================================================================
item                             size   reason
================================ ====== =====================================================================
streams                          1      order is checked in the base configurations
pages                            2      one region; a large translation of one page meets an invalidation
                                        of the other
translation sizes                2      4 KB and large
positions a payload bank         3      as the base configuration
miss entries                     2      two misses of one bank, so a completion waits behind the other's
                                        record
request kinds                    2      read and write; relaxed writes matter only for order
requests in a run                3
invalidations in a run           1
skid buffer entries              2      the RTL's
================================ ====== =====================================================================

The size configurations leave out, besides what the base configuration leaves out:

* The RTL's lengths. The marking takes one cycle instead of 32 and the walks three positions instead of 128 rows and
  256 sets, and stop lasts until the lanes are empty instead of four cycles. A record's age saturates at 3, so a
  longer marking only lets records finish what they do in the model's later cycles. The bound is the model's, not
  the interface specification's 1,000 cycles.
* In the free condition of a record, the registered waiter flag and the three cycles of CAM matches. The model frees a
  record as soon as no position waits, this cycle's merges counted, so the RTL holds a record at least as long.
* The port register in front of the engine. The model's host changes its mapping in the acceptance cycle; in the
  block the acceptance is a cycle after the handshake, and a completion taken in the handshake cycle, which may have
  left the host before its change, is captured before ``record_compare`` rises and reaches its waiters, as the
  interface specification allows for a completion taken before the acceptance. A translation it writes is replayed
  by the position walk; a fault stays.
* Invalidation ranges larger than 4 KB (an invalidation names one page), sizes between 4 KB and the region, a second
  PASID (whose entries the marking would pass over), a later invalidation of a new large translation (one
  invalidation a run), failed completions, ``inv_cpl_ready`` low (which only lengthens the complete state), a second
  stream, relaxed writes and the prefetch, which ``SIZES`` is not combined with.

Checks
------

Both models check at the response handshake, with their own record of the order of acceptance, rather than through
the design's links.

=============== ======================================================================================== ==========
property        check                                                                                    model
=============== ======================================================================================== ==========
ownership       at most one live, non-stale miss entry for a key and asked permissions                   both
ownership       an ATS request in flight belongs to the entry that sent it; a completion finds its entry both
                waiting; a tag is not reused while its request is outstanding
ownership       a waiting position refers to a live entry of its own key                                 both
ownership       a merge decided in L2 finds its entry still live                                         pipeline
data            no response handshake after ``inv_cpl`` carries a translation that the invalidation      both
                covered; no array row holds one
data            a translated response has its own mode and every permission it needs; a denial comes     messages
                from a completion for its own key that asked for what it needs; a failure comes from a
                failed completion
data            a woken write's entry asked for write                                                    pipeline
data            no lookup finds a row that holds a translation that a completed invalidation covered;    pipeline
                no waiter is written such a translation
data            no waiter is given the outcome of a completion that may have left the host before its    pipeline
                change
bound           with the host answering within a cycle and every ready high, ``inv_cpl_valid`` rises     pipeline
                within ``INVALIDATION_CYCLE_LIMIT`` cycles of the acceptance
sizes           a completion enters the skid buffer only while it has room, and its head names an entry  pipeline
                that waits for it
order           no response passes an older unreleased write of its stream unless it is a relaxed write; both
                every link names an older unreleased write of the same stream; a position in lookup or
                later with an older unreleased write is linked
order           a position with the flag passed set has every write up its link chain selected on its    pipeline
                port, the last without a link
deadlock        once the requester and the host have sent all they may, every state can move on; a state both
                whose only moves change nothing is reported, and the run starts again from reset when
                everything has been answered
prefetch        a probe allocates only with ``PREFETCH_FREE`` entries free at the start of its cycle,       pipeline
                and never beside a live entry of its page that is not stale
prefetch        no miss replays in a cycle in which a probe allocates                                    pipeline
prefetch        every waiter of a probe's entry merged into it: a prefetch wakes nobody of its own       pipeline
prefetch        no probe and no probe's entry exist while the stream has never been enabled              pipeline
=============== ======================================================================================== ==========

The ghost ages behind the data check mark every copy of a translation (array row, captured completion, position) as
current, doomed (the host changed the mapping, the invalidation is not complete) or dead (its invalidation is
complete). A response may leave doomed but never dead.

Cover statements name the cases that each model must reach, for example two responses in one cycle, a merge through
the bypass, a merge in the cycle of the fill's array write, a write stalled at one port while a younger read waits at
the other, a completion with the old mapping absorbed by a stale entry, a relaxed write passing an older write, a denial
by a completion of the other mode, and an invalidation completion waiting for a stalled response. A cover that is not
hit fails the run. With two positions a payload bank the wake-up never met a hit's payload write, which is why the
pipeline model has three. The prefetch configuration adds covers for a probe dropped on a hit, on an outstanding
entry, through the bypass and for want of room, a probe that allocates, a probe and a miss that allocate in one cycle,
a miss that merges into a probe's entry through the CAM and through the bypass, two consecutive misses decided in one
cycle, a waiting probe dropped by an invalidation, and a probe's entry that turns stale and absorbs its completion.
The size configurations add covers for a completion that waits in the skid buffer during the marking and for its
bank's record, a completion taken in the acceptance cycle, a record marked stale in its held first cycle, a large
completion for the other page taken from the acceptance on and marked stale, the settle state ending while a
completion waits in the skid buffer, a completion from before the change taken after ``inv_cpl`` and discarded, the
waiter of a completion from before the change that covers nothing replayed, a large translation stored, and the walks
replaying a large position and clearing a large row of the other page. A stale entry's completion is absorbed through
its record there.

Decisions the models fix
------------------------

The models had to settle the points below, which the plan leaves open. The interface specification and the
microarchitecture state most of them by now. The specification and the RTL must follow them all.

#. A request is accepted only into a payload bank with a free position. With ready registered, ready is low while a
   payload bank has fewer than two free positions.
#. A new position's link is its stream's tail after the cycle's handshakes have moved it back, and port 1's request
   links to port 0's write of the same cycle. Positions freed at a handshake are allocated from the next cycle on.
#. Links move back at the handshake only. Two writes released in one cycle are resolved through both links, in either
   order.
#. A miss merges into any live entry that is not stale, has its key and asked for what it needs, including an entry
   whose completion is captured, whose fill is queued or whose waiters are being written. The CAM includes such
   entries until they are freed.
#. The L2 bypass compares the previous cycle's allocation of the same lane, key and asked permissions included: a read
   followed by a write to one page allocates twice, a write followed by a read merges. When both lanes allocate in one
   cycle they take different entries. The CAM result registered in L1 is not checked again in L2: the model asserts
   that its entry is still live, and the assertion holds.
#. A fill takes a lane cycle that requests leave free and writes the array in that slot's L1 cycle. An entry is freed
   at the end of a cycle in which it has no waiter, counting the merges decided in that cycle, and not before its fill
   is written.
#. An entry marked stale never writes the array, also when its completion was captured before the marking. Waiters
   that it has not written yet go to replay.
#. The position walk replays translated positions that have not been selected. Faulted positions carry no translation
   and stay. Every replay pending when the walks end is owed to the invalidation, and ``inv_cpl`` waits until each of
   them has re-entered lookup once, whatever it finds there. It does not wait for a replay that finds no free entry
   again, so ``inv_cpl`` never waits for an ATS completion.
#. A completion with the mapping from before the host's change is told apart by nothing but the stale bit of its entry,
   so every entry of the covered page that exists at the marking is stale; with sizes every entry of the PASID,
   whatever its page (the next point).
#. With sizes, a translation that the host sent before its change is covered when it overlaps the range at its own
   size, also for a 4 KB page outside the range, and its size is not known before it arrives. The interface
   specification's Invalidation therefore makes every miss of the PASID outstanding at the acceptance stale, whatever
   its page, and discards its completion whenever it arrives. From the second cycle after the acceptance until the
   marking has passed, every active record of the PASID becomes stale too and neither fills nor wakes in its first
   cycle. The settle state waits for no completion, and the host needs no deadline (``SIZE_ECO_BUG`` is the ECO's
   rule, ``SIZE_OLD_RECORD_BUG`` release 1.3's).

The prefetch configuration settles these points of the final revision, which the interface specification's section
Prefetch (final revision) states:

#. A probe is dropped on any live entry of its key that is not stale, whatever the entry asked for, and on the lane's
   allocation of the previous cycle through the same bypass as a miss. So a probe never makes a second entry of a key.
#. The bypass register takes a probe's allocation as it takes a miss's, so that a miss of the key one cycle behind the
   probe merges (``PREFETCH_BYPASS_BUG``).
#. The free entries that a probe needs are counted from the state at the start of its L2 cycle, and they leave one for
   a miss of the other lane in the same cycle (``PREFETCH_ROOM_BUG``).
#. A probe's entry is freed by the rule for every entry, after its fill and when no waiter refers to it, the merges of
   the cycle included (``PREFETCH_RELEASE_BUG``).
#. The marking makes a probe's entry stale as any other, and probes waiting at an invalidation's acceptance are
   dropped (``PREFETCH_STALE_BUG``).

Results
-------

Measured with ``protocol/run.sh`` as ``make model`` runs it (8 threads) on the 15-core build machine, with no other
job running, with ``rumur`` 2025.02.02, on the models of commit 2cb6083, which carry the RTL's invalidation rule.
Times are the checker's own. Every cover of every configuration is hit.

========================== ============ ============ ========== ======= ==========
configuration              states       rules fired  state bits time    verdict
========================== ============ ============ ========== ======= ==========
``messages``               3,075,543    13,867,569   173        31 s    no error
``messages_r5``            152,146      477,525      117        0 s     no error
``pipeline``               4,798,565    12,245,380   576        121 s   no error
``pipeline_capture_wake``  1,248,357    3,007,540    554        22 s    no error
``pipeline_prefetch``      9,902,798    27,551,740   595        295 s   no error
``pipeline_size``          6,711,049    14,839,608   554        128 s   no error
``pipeline_size_bound``    1,146,662    1,697,990    560        19 s    no error
========================== ============ ============ ========== ======= ==========

The variants that must fail, ``SIZE_ECO_BUG`` and ``SIZE_OLD_RECORD_BUG``, fail after 10,008 and 9,293 states at the
``before_change`` assertion. ``make model`` as a whole, with the generating and compiling of nine verifiers, took
1,413 s. The script stops a configuration that runs past 300 s, the five minutes that a model may take.
``pipeline_prefetch`` is 5 s inside that limit, so with fewer threads or other jobs on the machine it runs past it and
the script fails: with 4 threads beside a sign-off run it was stopped unfinished at 417 s. The build machine of the
earlier measurements ran the same states in about three quarters of these times (``pipeline`` 92 s,
``pipeline_prefetch`` 216 s). ``pipeline_size_bound`` with a bound of 16 fails after 116,534 states.

``SIZES=0`` leaves the model's behaviour as it was: the three pipeline configurations reach the same states and fire
the same rules as before the sizes were added. Only their state grew by the size fields, from 502, 480 and 505 bits,
and ``pipeline`` and ``pipeline_prefetch`` took 74 s and 160 s before, measured then while other jobs used the
machine. Each broken variant of the pipeline model was run again after the sizes were added and fails at the check
that its table names. With the RTL's invalidation rule, ``pipeline`` again reached 4,798,565 states and fired
12,245,380 rules, with its state grown to 576 bits; the variants of the configurations without sizes were not run
again.

With the plan's hold, before the design's same-port rule, ``pipeline`` took
4,622,683 states, and the base configurations reached the same states and fired the same rules as before the prefetch
was added to the model, which showed that ``PREFETCH=0`` leaves the base model's behaviour as it was; only their state
grew by the prefetch's fields. While the models were built, a message model with two streams
took 8,399,435 states and 110 s to 220 s depending on the machine's load, and a pipeline model with four requests took
12,891,455 states and 250 s, so both were cut to the sizes above. A first prefetch configuration with relaxed writes,
whose probe took one cycle more, was stopped unfinished after 19,340,000 states and 410 s, which is why the
configuration leaves them out.

Broken variants
---------------

Each variant is one constant, 0 in the committed models, and each but ``SIZE_SETTLE_BUG`` fails when set to 1.
``SAME_PORT_RULE`` is 2, the design's rule, in the committed model. With it, every pipeline variant was run again and fails at the check that the
table names. The last column names the check that stops the committed model. With the order invariants removed, ``ORDER_BUG`` and ``ALLOC_BUG`` stop instead at the
handshake check, one response passing an older unreleased write, and those traces give the bench cases below.

======================== ========== ===================================================== ==========================================
constant                 model      what it changes                                       check that fails
======================== ========== ===================================================== ==========================================
``MERGE_BUG``            messages   a miss merges whatever its entry asked for (R3)       a write denied by a translation that never
                                                                                          asked for write
``PIN_BUG``              messages   an entry is freed only at its waiters' handshakes     deadlock
                                    (R5)
``STALE_WAKE_BUG``       messages   waiters of an entry that turned stale are still       a response carries a covered translation
                                    written
``TAG_BUG``              messages   a stale entry is freed before its completion (F2)     an ATS request in flight without its entry
``ORDER_BUG``            pipeline   a write stops holding at its selection (R1)           a position in lookup or later with an
                                                                                          older unreleased write is linked
``ALLOC_BUG``            pipeline   the link is taken in I1, lane 0 first (R2)            a link names an older unreleased write
``BYPASS_BUG``           pipeline   no bypass of the previous cycle's allocation          one live entry per key and asked
                                                                                          permissions
``WAKE_BUG``             pipeline   waiters written from the capture, the entry freed     a waiter refers to a live entry
                                    by its registered waiters (R14)
``TAIL_BUG``             pipeline   the link is the tail before the cycle's handshakes    a link names an older unreleased write
                                    (F1)
``INVALIDATION_BUG``     pipeline   ``inv_cpl`` does not wait for selected responses      a response carries a covered translation
                                    (R6, F3)
``STALE_FILL_BUG``       pipeline   a stale entry's queued fill writes the array (F8)     no row holds a covered translation
``SAME_PORT_RULE``       pipeline   the same-port rule as first written (F5): a write     a response passed an older unreleased
                                    selected unheld on the port passes its successors,    write
                                    see the findings
``PREFETCH_ROOM_BUG``    pipeline   a probe allocates while one entry is free             a miss replays in the cycle a probe
                                                                                          allocates
``PREFETCH_BYPASS_BUG``  pipeline   the bypass register takes misses' allocations only,   one live miss entry per key and asked
                                    not a probe's                                         permissions
``PREFETCH_RELEASE_BUG`` pipeline   a probe's entry that no request waits for is freed    a waiter refers to a live entry of its
                                    when its completion is captured                       own page
``PREFETCH_STALE_BUG``   pipeline   the invalidation's marking passes over probes'        no row holds a translation that a
                                    entries                                               completed invalidation covered
``SIZE_ECO_BUG``         pipeline   the ECO's rule: the marking makes stale only entries  no waiter is given the outcome of a
                                    of the range's page, a record is compared with the    completion that may have left the host
                                    range at the larger of the two sizes from the mark    before its change
                                    state to ``inv_cpl``, and the settle state waits for
                                    an empty skid buffer
``SIZE_OLD_RECORD_BUG``  pipeline   release 1.3's rule: as the ECO's, but a record is     no waiter is given the outcome of a
                                    compared only when its completion was taken before    completion that may have left the host
                                    the acceptance, and the settle state waits only for   before its change
                                    such completions
``SIZE_SETTLE_BUG``      pipeline   the RTL's rule, but a record is still compared with   none: not caught, see the findings
                                    the range at the larger of the two sizes until
                                    ``inv_cpl``, and the settle state waits for an empty
                                    skid buffer
======================== ========== ===================================================== ==========================================

The prefetch variants run in the prefetch configuration, and stopped after 1,768,255 states and 20 s
(``PREFETCH_ROOM_BUG``), 2,772,578 states and 33 s (``PREFETCH_BYPASS_BUG``), 2,772,170 states and 33 s
(``PREFETCH_RELEASE_BUG``), and 4,953,855 states and 72 s (``PREFETCH_STALE_BUG``). ``SIZE_ECO_BUG`` and
``SIZE_OLD_RECORD_BUG`` run in ``pipeline_size`` and stopped after 22,615 states in 1 s and 5,162 states in under
1 s, at the outcome check. ``SIZE_SETTLE_BUG`` runs in ``pipeline_size_bound`` and passed with 1,146,989 states in
52 s, so ``run.sh --bug`` reports it as not caught, and ``make model`` does not run it.

Counterexamples as bench cases
------------------------------

Cycle numbers are those of the model, counted from the acceptance of the first request as in the specification's
latency table, and an ATS completion's cycle is that of its handshake. The RTL registers its inputs and processes
handshakes a cycle later than the model, so a bench case keeps the order of the events and sweeps each offset over a
few cycles around the model's value. Page A has ``va[12]`` = 0 and so uses bank 0 and ``rsp0``, page B has
``va[12]`` = 1. All requests of a case are of one stream and one PASID unless the case says otherwise.

Write stalled at one port (R1, ``ORDER_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, port 0 sends a write W to page A and port 1 a read R to page B, both misses. The host answers
W's ATS request in cycle 4 with write granted, and R's in cycle 5. ``rsp0_ready`` is low from cycle 11 for 20 cycles,
and ``rsp1_ready`` stays high.

Expected: W leaves on ``rsp0`` when ready rises, and R's response appears on ``rsp1`` only after W's handshake.
With the fault, W is selected in cycle 9, R's hold ends there, and R leaves on ``rsp1`` in cycle 12 while W waits.

Acceptance order across ports (R2, ``ALLOC_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, port 0 sends a write W to page B and port 1 a read R to page A, both misses. The host answers
R's request in cycle 4 and W's in cycle 5. Every ``rspN_ready`` is high.

Expected: R is younger than W and leaves on ``rsp0`` only after W's handshake on ``rsp1``. With the fault, the lanes
take their links in bank order, R is not linked to W, and R leaves in cycle 11, a cycle before W.

Back-to-back misses to one key (bypass)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, both ports send a read of page A with the same mode, so the second is looked up one cycle after
the first. The host answers in cycle 4. Then repeat with a read followed by a write, and with a write followed by a
read, each a cycle apart.

Expected: two reads make one ATS request and both get its translation. A read then a write make two ATS requests, the
second with ``no_write`` low. A write then a read make one. With the fault, two reads make two ATS requests and two
entries hold one key.

Merge in the fill's cycle (R14, ``WAKE_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, port 1 sends a read R1 of page A, a miss. In cycle 3, port 0 and port 1 send reads R2 and R3
of page A. The host answers R1's request in cycle 4. Sweep the completion over cycles 3 to 10 and the second pair
over cycles 1 to 8, so that a merge falls in every cycle of the completion's capture, fill and wake-up.

Expected: one ATS request, and R1, R2 and R3 all leave with its translation. With the fault, R1 is written before the
fill, the entry is freed in the cycle in which R3 merges, and R3 is never answered.

Request in the cycle of its stream's last release (F1, ``TAIL_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, port 1 sends a write W to page A, a miss, answered in cycle 4. ``rsp0`` is ready, and W's
handshake falls in cycle 11. In that cycle port 1 sends a read R of page A, which hits. Sweep R over cycles 9 to 13.

Expected: R is not held and leaves with the hit latency. With the fault, R links to W's freed position, and waits for
a later write that takes that position, or for ever.

Response stalled across an invalidation (R6, F3, ``INVALIDATION_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, a read R of page A misses, answered in cycle 4. In cycle 9, in which R is selected, the host
changes A's mapping and an invalidation of A is accepted. ``rsp0_ready`` is low from cycle 11 for 20 cycles. After
``inv_cpl``, a read of A.

Expected: ``inv_cpl_valid`` rises only after R's handshake. R may carry the old address, because it was selected
before the invalidation. The read after ``inv_cpl`` misses and carries the new address. With the fault, ``inv_cpl``
leaves in cycle 16 and R leaves after it with the old address.

Completion captured as the invalidation marks (F8, ``STALE_FILL_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, a read R of page A misses, and its ATS request leaves in cycle 3. In cycle 3 the host changes
A's mapping and an invalidation of A is accepted. The host answers R's request in cycle 5 with the old mapping. After
``inv_cpl``, a read of A.

Expected: R is replayed and answered through a second ATS request with the new mapping, and the read after ``inv_cpl``
misses. With the fault, the captured completion fills the array after the walk, and reads of A after ``inv_cpl`` hit
the old translation.

Same-port rule with a relaxed write (F5, ``SAME_PORT_RULE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, port 0 sends a write W to page A and port 1 a relaxed write V to page B. In cycle 1, port 1
sends a read R of page B. All miss. The host answers V's request, which R shares, in cycle 4 and W's in cycle 5.
``rsp0_ready`` is low from cycle 12 for 20 cycles, and ``rsp1_ready`` stays high.

Expected: V may leave before W. R leaves on ``rsp1`` only after W's handshake on ``rsp0``. With the rule as written, V
is selected unheld on ``rsp1`` in cycle 9, R counts as not held in cycle 10, and R leaves in cycle 12 while W waits.

Write merged into a read miss (R3, ``MERGE_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: a read R of page A misses. Before the host answers, a write W of page A in the same mode. The host answers
R's request, which had ``no_write`` high, with success and write clear, and answers any second request with write
granted.

Expected: W makes a second ATS request with ``no_write`` low and leaves with status 0. With the fault, W merges into
R's entry and leaves with status 1 although the page is writable.

Replayed write behind a full miss file (R5, ``PIN_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's shortest trace, at one miss entry and two positions: a write W and a read R of page A in one mode share
one entry; the host answers with the other privilege mode, so R is denied and held behind W; an invalidation of A
marks the entry stale and W is replayed; W then finds no entry, because R holds it until R's handshake, and R waits
for W. At two entries the same happens with a second read of A in the other mode.

Stimulus, with ``MISS_LIMIT`` set to 1: a write W of page A misses (bank 1). An invalidation of A is accepted before
the host answers. After ``inv_cpl``, a read R of page B of the same stream (bank 0) misses and finds no free entry.
Then the host answers W's request, which is discarded, and W is replayed too. When both replays reach L2 in one
cycle, lane 0 takes the entry for R, which is the order that needs the fix. The host answers R's request and, later,
W's second request. Repeat at the full depth
with the design review's sequence: writes of three streams stalled at a response port, then 32 reads behind them on
distinct pages.

Expected: R's entry is freed when R is written, so W's replay allocates it, W leaves, and R follows. There are three
ATS requests in all. With the fault, the block hangs.

Waiters of an entry that turns stale (``STALE_WAKE_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: eight reads of page A from both ports merge into one entry. The host answers, and in the next cycle changes
A's mapping and sends an invalidation of A. Hits to bank 0 from both ports keep the payload write port busy, so that
some waiters are not yet written when the entry is marked stale.

Expected: every waiter not written at the marking is replayed and answered through a new ATS request with the new
mapping, and no response for A after ``inv_cpl`` carries the old address. With the fault, a waiter written after the
position walk leaves after ``inv_cpl`` with the old address.

Tag reuse after an invalidation (F2, ``TAG_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus, with ``MISS_LIMIT`` set to 1: a read R of page A misses with tag 0. An invalidation of A is accepted before
the host answers. After ``inv_cpl``, a read R2 of page B. The host answers tag 0 with A's old translation some cycles
later.

Expected: R2 is replayed until tag 0's completion has arrived, that completion is discarded, and R2 is answered
through its own ATS request with B's translation. With the fault, R2's entry takes tag 0 at once and R2 leaves with
A's old address.

Probe beside a miss on the last entries (``PREFETCH_ROOM_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Prefetch cases run on ``dtlb_final`` with the stream's bit of PREFETCH_ENABLE set, and page p has ``va[12]`` = 0.

Stimulus, with ``MISS_LIMIT`` set to 5: in cycle 0, port 0 sends a read of page p and port 1 a read of page p + 1,
both misses. Their pair makes a probe for page p + 2, which reaches L2 in cycle 7. In cycle 4, port 1 sends a write W
of page p + 1, which misses because the read's entry did not ask for write, and reaches L2 in cycle 7 too. The host
answers each ATS request one cycle after it. Sweep W over cycles 2 to 7, and repeat with ``MISS_LIMIT`` 6 and 3.

Expected: with a limit of 6, four entries are free, the prefetch and W both allocate, and PREFETCHES is 1. With 5 and
with 3, the probe is dropped (PREFETCH_DROPS 1), no ATS request asks for p + 2, and W's request, with ``no_write``
low, leaves at once. With the fault at a limit of 3, the prefetch takes the last entry in W's cycle, W replays, and
its request leaves only after an entry has been freed.

Miss one cycle behind its prefetch (``PREFETCH_BYPASS_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, port 1 sends a write of page p, and in cycle 1 a read R of page p + 1, both misses. The host
answers them in cycles 4 and 5, so the fill of p takes bank 0's lane in cycle 6 and R's probe for p + 2 waits a cycle,
reaching L2 in cycle 9. In cycle 7, port 1 sends a read R2 of page p + 2, which reaches L2 in cycle 10. Sweep R2 over
cycles 4 to 10 and the host's answers over a few cycles, so that R2's lookup falls before, right after and well after
the probe's.

Expected: exactly one ATS request asks for p + 2 in every case, and R2 leaves with its translation. When R2 looks up
first, the probe is dropped (PREFETCH_DROPS 1); when R2 looks up in the cycle after the probe or later, R2 merges into
the prefetch (PREFETCHES 1, MERGES counts R2). With the fault, R2 one cycle behind the probe makes a second ATS request
for p + 2, and two entries hold one key.

Prefetch answered as a miss merges (``PREFETCH_RELEASE_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: as in the case before, with R2 sent in cycle 7, so that R2 merges into the prefetch's entry through the
bypass in cycle 10. The host answers the prefetch's ATS request at once, so that its completion is taken in R2's L2
cycle. Sweep the completion over the cycles from the request to 12 cycles after it, and R2 over cycles 6 to 14.

Expected: one ATS request for p + 2, and R2 leaves with its translation in every case. With the fault, the completion
that finds no waiter frees the entry without filling the array, R2 is left waiting on the freed entry, and it is
answered only by a later completion that reuses the tag with another page, or never.

Prefetch of a page as it is invalidated (``PREFETCH_STALE_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus: in cycle 0, both ports send a write of page p, which share one ATS request, and in cycle 3 port 1 sends a
read R of page p + 1. The host answers the writes in cycle 4 and R in cycle 7. R's probe for p + 2 allocates in its L2
in cycle 10, and in that cycle the host changes the mapping of p + 2 and an invalidation of p + 2 is accepted. The host
answers the prefetch's request two cycles later with the old mapping. After ``inv_cpl``, a read of p + 2. Sweep the
invalidation over cycles 8 to 14 and the answer over 0 to 10 cycles after the request.

Expected: the prefetch's entry is stale and its completion is discarded, and the read after ``inv_cpl`` misses and
carries the new address. With the fault, the old completion fills the array after the walk, and the read after
``inv_cpl`` hits the old translation.

2 MB completion taken after the acceptance (``SIZE_OLD_RECORD_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker stops release 1.3's rule first at the outcome check, on the sequence of the next case, since release 1.3
compares no record before the mark state either. The sequence below, on which it fails the row check, is the one the
bench reproduces (pages A and B lie in one 2 MB region):

#. A read R of page A misses, and its ATS request leaves.
#. The host answers it with a 2 MB translation of the region. It then changes the mapping of page B, another 4 KB
   page of the region, and sends an invalidation of B. The invalidation passes the completion.
#. The invalidation is accepted. In the drain the completion is taken. It was not in the skid buffer at the
   acceptance, so it is not old. It is captured into bank 0's active record before the mark state.
#. The record wakes R with the 2 MB translation. Its fill waits, since no fill is granted in the stop, mark and walk
   states.
#. The marking passes over A's entry, because A's 4 KB page lies outside B's range. Release 1.3 does not compare the
   record, because it is not old.
#. The array walk finds no row of A to clear. The position walk replays R, whose translation overlaps B at its own
   size.
#. The walks end. The replay is taken, and the settle state ends. In the settle state the record fills A's row with
   the 2 MB translation, after the array walk.
#. ``inv_cpl``. A's row holds a translation that overlaps B at its own size, and a later read of A hits the old
   translation.

When the completion is taken later, in the mark or walk state, it is captured after the marking and held in its
record's first cycle. Release 1.3 does not compare it there either. Its record then also wakes R after the position
walk has passed R, and R leaves after ``inv_cpl`` with the old address. With the RTL's rule a record captured from the
drain on is marked stale in its held first cycle, and A's entry is stale from the marking. It fills nothing, its
waiters are replayed, and they are answered through a new ATS request with the new mapping. In the RTL the marking
takes 32 cycles and the walks about 512, and a completion taken anywhere from the acceptance cycle to the end of the
walks takes one of these paths.

Stimulus: a read R of page A of a 2 MB region misses, and its ATS request leaves. The host holds its answer, a 2 MB
translation of the region from before the change. It changes the mapping of page B, another 4 KB page of the region,
and sends an invalidation of B with a 4 KB size. The answer is taken from 3 cycles before to 450 cycles after the
invalidation's handshake. Repeat with an invalidation of the whole region and of A. After ``inv_cpl``, a read of A and
a read of B.

Expected: no response after ``inv_cpl`` carries the old translation. A completion taken from the acceptance cycle on
is discarded, R is replayed and leaves with the new address, and the read of A misses. With the fault (release 1.3), a completion taken from the acceptance cycle on, 1 cycle after the
handshake, is stored under the invalidation of B with its 2 MB size kept. R leaves after ``inv_cpl`` with the old
address, or the read of A hits the old translation.

Completion taken as the invalidation is accepted (``SIZE_ECO_BUG``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's sequence: three reads of page A share one entry, whose ATS request leaves. An invalidation of A is
accepted, and in the same cycle the host's answer, which may have left it before its change, is taken. It is captured
in the next cycle, so its record's first cycle falls in the drain. The ECO compares records only from the mark state
on, so the record is not held, and it writes the first read the completion's outcome. With the RTL's rule the record
is held and marked stale in that cycle, and all three reads are replayed.

Stimulus: a read R of page A misses, and the host holds its answer. An invalidation of A with a 4 KB size is
handshaked in cycle h, so it is accepted in h + 1. The answer is taken in h + 2, with status 2. Sweep it over h + 1 to
h + 8, and repeat with status 0 and ``ats_cpl_privileged`` set for R's non-privileged read, and with status 0, read but
no write, for a write W of A. After ``inv_cpl``, a read of A.

Expected: the completion is discarded and R (or W) is replayed, and it is answered through a new ATS request with the
host's answer after its change, status 0 here. With the ECO's rule, a completion taken within 5 cycles of the
acceptance writes R its fault (status 2, or status 1 in the other two cases), which stands after ``inv_cpl``.

Counterexamples in the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol phase of the bench's merge run (``+test=merge +seed=1``, or ``+test=protocol`` alone) makes each case
above but the last happen and prints its events; the cycles below were read from its log before the RTL took its
present invalidation rule, counted from the bench's start, and were not read again since. The protocol phase has no
case of a completion taken as the invalidation is accepted yet. Its phase lines name the cases.
Each case also stands under the bench's general checks: the order of responses, the translation of every response,
ATS requests that an outstanding entry could have merged, and the watchdog. The last column names the case's own
check, which was seen to fail on a mutant or a bad input (Fretsaw-DTLB testbench, Check of the checker).

========================= =========================================== ==============================================
case                      events in the log                           check that fails
========================= =========================================== ==============================================
R1, ``ORDER_BUG``         cycles 315 to 619, four rounds: W and R     ``case R1: read on rsp1 behind a write
                          accepted in cycle 317, W on the stalled     stalled on rsp0: responded while an older
                          ``rsp0`` from 343, R still waiting in 382,  write of its stream was unreleased``, ``case
                          W's handshake in 384, R's in 388            R1: R left before the older write W``
R2, ``ALLOC_BUG``         cycles 623 to 733: accepted in 625, R       ``case R2: port 1's read left before port 0's
                          answered in 644 and W in 645, W's           write``
                          handshake in 652, R's in 656
bypass, ``BYPASS_BUG``    cycles 737 to 963: two reads in cycle 739,  ``case bypass, read and read: 2 ATS requests,
                          one ATS request; read and write in 813 and  expected 1``
                          814, two; write and read in 892 and 893,
                          one
R14, ``WAKE_BUG``         cycles 964 to 1803: the pair accepted from  ``case R14: the pair did not merge into the
                          6 cycles before to 8 cycles after the       first miss``, ``case R14: a request was not
                          completion, one ATS request each time       answered``, or the watchdog
F1, ``TAIL_BUG``          cycles 1804 to 2342: R accepted from 3      ``case F1: a read accepted 0 cycles from its
                          cycles before to 3 after W's handshake, R   stream's last release waited 46 cycles``
                          valid 6 cycles after the later of the two
R6, F3,                   from cycle 2343: R on the stalled ``rsp0``  ``case R6: inv_cpl_valid while a response
``INVALIDATION_BUG``      from 2360, invalidation accepted in 2361,   selected before the invalidation waits``
                          no ``inv_cpl_valid`` by 3261, R's
                          handshake in 3263, ``inv_cpl_valid`` in
                          3266, the next read of A with the new
                          address
F8, ``STALE_FILL_BUG``    cycles 3287 to 8638: completion taken from  ``case F8: the read after inv_cpl carried the
                          3 cycles before to 5 cycles after the       old address``
                          invalidation's handshake; R and the read
                          after ``inv_cpl`` with the new address
F5, ``SAME_PORT_RULE``    cycles 8639 to 8900: V's handshake in 8677  ``case F5: read behind a relaxed write and a
                          while W waits on ``rsp0``, W's handshake    stalled write: responded while an older write
                          in 8718, R's in 8722                        of its stream was unreleased``
R3, ``MERGE_BUG``         from cycle 8901: R accepted in 8903, W in   ``case R3: the write merged into the read's
                          8906, two ATS requests, W translated        miss``
R5, ``PIN_BUG``           from cycle 8980, ``MISS_LIMIT`` 1: W        ``case R5: expected three ATS requests``, or
                          accepted in 9062, invalidation completed    ``case R5: not drained after 6000 cycles``
                          in 9619, R accepted in 9621, W's handshake
                          in 9714, R's in 9718, three ATS requests;
                          the deadlock run has the full-depth
                          sequence
``STALE_WAKE_BUG``        cycles 9934 to 12679: eight waiters, the    ``case stale waiters: a waiter left after
                          invalidation accepted 0 to 3 cycles after   inv_cpl with the old address``
                          the completion, all eight replayed and
                          served with the new address
F2, ``TAG_BUG``           from cycle 12680, ``MISS_LIMIT`` 1: tag 0   ``case F2: an ATS request left while the stale
                          sent in 12768, invalidation completed in    entry's tag was in use``
                          13319, R2 accepted in 13321, tag 0's old
                          completion in 13421, R2's ATS request in
                          13447
``SIZE_OLD_RECORD_BUG``   case 2 MB late completion, from cycle       ``case 2 MB late completion, invalidation of
                          13540, 33 rounds: the answer taken from 3   another page of the region, completion taken
                          cycles before to 450 cycles after the       N cycles from the handshake: ...``, for the
                          invalidation's handshake, which covers the  miss or a lookup after ``inv_cpl`` with the old
                          region, the page asked for or another page  translation, on release 1.3's RTL in the rounds
                          of the region; cycles to be taken from the  taken from the acceptance cycle on; ``FIGURE
                          log of the case as rewritten for the ECO's  stale_hits_after_invalidation`` counts such
                          rule                                        responses over the run: 14 on release 1.3's
                                                                      RTL, 0 with the ECO (commit d72e2c4)
========================= =========================================== ==============================================

Findings
--------

The interface specification's rule that a write selected unheld on a response port no longer holds its successors on
that port (design review F5) lets a read pass an older write when the write in between is relaxed. A relaxed write
with a link is not held, so it is selected while the older write still waits, and the read behind it then counts as
not held. The counterexample is the bench case with the relaxed write above.

The design applies the rule through ordered writes. A position is ordered when its link is empty or when it passes in
the cycle. When a port selects an ordered write, every position of the port's payload bank whose link names that write
in the selection cycle passes in the next: it is eligible in that cycle as if it had no link, and its link is cleared
at the cycle's end. A link written in the selection cycle is not compared. A response takes its position's link in
R2 and resolves it at each release, so its handshake moves its successors' links as before. In its recursive form the
rule lets a request pass when the write that its link names is selected on the same port and either has no link or
passes by the same rule. A chain of writes of one stream on one port so leaves one write a cycle, and one port's
responses leave in the order of their selection.

The pipeline model checks the design's form (``SAME_PORT_RULE=2``). Its flag passed is set from the pass cycle on
until the position is allocated again, which makes the same positions eligible and ordered in each cycle as the
design's pass and cleared link. The model keeps the link itself, which also stands for the response's copy, and a
second flag marks the cleared link register, from which a first lookup's hit is urgent. An invariant checks that every
position with the flag set meets the recursive form. A mutant that sets the flag whatever the selected write's own
link, run once, breaks that invariant after 795,426 states and 9 s.

The design allows fewer releases than the recursive form: a request accepted in or after its write's selection cycle,
or linked to a relaxed write that was selected before the write that it names, waits for the handshake. The recursive
form in place of the flag, run once, also passes, with 4,813,267 states in 79 s. The plan's hold
(``SAME_PORT_RULE=0``) allows fewer releases still, and no configuration runs it, since the RTL no longer has it.

The rule as first written (``SAME_PORT_RULE=1``) still fails, on the bench case's sequence. An older write W of the
stream waits in the stalled response register of one port. A relaxed write V linked to W is selected on the other port,
the read R behind V counts as not held and is selected next, and R's handshake follows V's while W still waits. The
run stopped after 3,051,155 states and 41 s. Where it stops, and which such sequence it shows, varies with the order of
the checker's threads.

The pipeline model covers translation sizes with ``SIZES`` (see Translation sizes in the pipeline model). A completion
that the host sent before its change can reach the block after the invalidation has been accepted, because a posted
request may pass a completion, and it may be large, so that it is covered although its 4 KB page lies outside the range.
Release 1.3 compares such a completion with the range only when it was taken before the acceptance. The ECO
``dtlb_eco1`` compares every active record with the range from the mark state to ``inv_cpl`` and lets the settle state
wait for an empty skid buffer. The RTL's rule marks every entry of the PASID stale at the marking, whatever its page,
and every record stale from the second cycle after the acceptance until the marking has passed. ``pipeline_size`` passes
with it, with no host deadline, and both older rules fail at the check that no waiter is given the outcome of a
completion from before the change (Broken variants, and the bench case of a completion taken as the invalidation is
accepted).

Under the rule a completion of an entry that is not stale reaches its waiters whatever its outcome, a failure or a grant
of the other mode included. Such an entry was allocated after the acceptance, so its ATS request left after the host's
change. The model's host grants what was asked, so it checks this for translations only.

The model does not show the livelock in which ``inv_cpl`` never comes while misses of the range are fetched again, and
so it does not check that invalidations complete in bounded time at the block's sizes. In the block the loop needs many
misses and a fast host (twelve misses answered a cycle after each request, but not eight), so that some completion
always waits in the skid buffer while the settle state waits for it; the model has two miss entries and three requests.
A variant with the ECO's settle on the RTL's rule, in which records are still compared with the range until ``inv_cpl``
and the settle state waits for an empty skid buffer (``SIZE_SETTLE_BUG``), passes ``pipeline_size_bound``. It passes
with ``HOST_LATENCY=3`` and a bound of 60 cycles too, where the settle state does wait for completions, with 5,342,859
states in 196 s. ``pipeline_size_bound`` checks a bound at the model's sizes only: with the RTL's rule and every ready
high, ``inv_cpl_valid`` rises at most 17 cycles after the acceptance. The bound at the block's sizes, with many misses
and a fast host, is left to the bench: the testbench's invalidation-livelock case.

The design review's R14 is closed by either of two rules: writing waiters only after the array write, or counting the
merges of the cycle when an entry is freed. Each alone passes the pipeline model, and only dropping both fails
(``WAKE_BUG``). The microarchitecture writes waiters from the capture on, so its free condition is the one that must
hold. ``pipeline_capture_wake`` checks that order.

The prefetch configuration found no fault in the final revision's rules as the interface specification now states
them. Two limits of those rules show only at larger sizes and are left to the bench: the model has one stream, so two
streams' probes for one bank, where the newer replaces the older, are not reached, and it has no ``MISS_LIMIT``, so the
count against a limit below the depth is checked at the depth alone. The detector counts misses only, so on a stream
that stays on each page for longer than the ATS round trip a prefetched page hits and breaks the run of consecutive
misses; the model reaches that case but checks no gain.

The remaining points were open in the plan and are settled in the interface specification or the microarchitecture in
the way the models assume:

* The plan had replays re-enter lookup with priority over new requests and also take only lane cycles that requests
  leave free. The models follow the second. During an invalidation ingress is stalled, so replays have the lanes then.
* The plan did not say what happens to a completion that is captured but not yet stored, or to waiters that are not
  yet written, when the entry is marked stale. Both leave covered translations behind (``STALE_FILL_BUG``,
  ``STALE_WAKE_BUG``), and decision 7 closes both.
* The plan's condition that every replay has re-entered lookup before ``inv_cpl`` can be read so that ``inv_cpl``
  waits until no request is in replay at all. A replay that finds no free entry then makes ``inv_cpl`` wait for ATS
  completions. The first message model used that reading, and with ``PIN_BUG`` it found a deadlock in which the
  invalidation waited for a replay, the replay for an entry, and the entry for a response that the invalidation's stall
  of release selection held back. The models take the microarchitecture's owed replays instead.
* The plan's position walk replayed every ready position, and the interface specification replays only those with
  status 0. The message model checks the second form: a fault carries no translation, so a fault from the old mapping
  may still leave after ``inv_cpl``.
