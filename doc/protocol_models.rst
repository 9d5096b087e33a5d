Protocol models
===============

The miss file, the release order and the invalidation engine decide whether the block answers every request with a
correct translation in PCIe producer-consumer order. Their protocol is checked by two Murphi models before and beside
the RTL. ``protocol/messages.m`` follows the messages between the requesters, the block, the ATS host and the
invalidation source, one message at a time. ``protocol/pipeline.m`` follows the block clock by clock, with its
position, link, lane, array, miss-file and response registers. Both run in the explicit-state model checker rumur
(Debian package ``rumur``). They are not part of CI.

Each model holds the design as the reviewed plan describes it (see the design review), with the points that the plan
leaves open settled as the interface specification settles them, at the smallest size at which requests collide. Each model also keeps broken variants, one constant each, which reproduce failures of the design review and the
models' own findings. Every variant was run and fails, and its counterexample is written below as a bench case.

Running
-------

``make model`` runs ``protocol/run.sh``, which takes the build folder as its argument (``build/model`` by default). For
each configuration it generates the verifier with 8 threads and stuttering deadlock detection, compiles it with
``cc -O2 -mcx16``, runs it for at most 300 s and prints the state count and the verdict. The script fails when a model
reports an error, when a cover is not hit, when a run does not finish, or when a log has no verdict. It installs
nothing, so the ``rumur`` package and a C compiler must be present.

``protocol/run.sh BUILD --bug NAME`` sets the constant ``NAME`` to 1 in the model that has it and passes only when the
checker then reports an error. The trace is left in ``BUILD/<model>_<name>.log``.

================================ ===================== ===========================================================
configuration                    model                 constants changed
================================ ===================== ===========================================================
``messages``                     ``messages.m``        none
``messages_r5``                  ``messages.m``        ``ENTRY_COUNT=1``, ``POSITION_COUNT=2``
``pipeline``                     ``pipeline.m``        none
``pipeline_capture_wake``        ``pipeline.m``        ``WAKE_AT_CAPTURE=1``, ``STREAM_COUNT=1``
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
mode, execute, PASID, ranges and replacement. The round-robin pointer is replaced by the lowest position, and the array
walk of one set takes one cycle. Two ways of one set never hold one page, because each set has one way.

The plan writes waiters after the array write. The microarchitecture writes them from the capture on.
``WAKE_AT_CAPTURE`` selects the second order, which ``pipeline_capture_wake`` checks with one stream.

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
order           no response passes an older unreleased write of its stream unless it is a relaxed write; both
                every link names an older unreleased write of the same stream; a position in lookup or
                later with an older unreleased write is linked
deadlock        once the requester and the host have sent all they may, every state can move on; a state both
                whose only moves change nothing is reported, and the run starts again from reset when
                everything has been answered
=============== ======================================================================================== ==========

The ghost ages behind the data check mark every copy of a translation (array row, captured completion, position) as
current, doomed (the host changed the mapping, the invalidation is not complete) or dead (its invalidation is
complete). A response may leave doomed but never dead.

Cover statements name the cases that each model must reach, for example two responses in one cycle, a merge through
the bypass, a merge in the cycle of the fill's array write, a write stalled at one port while a younger read waits at
the other, a completion with the old mapping absorbed by a stale entry, a relaxed write passing an older write, a denial
by a completion of the other mode, and an invalidation completion waiting for a stalled response. A cover that is not
hit fails the run. With two positions a payload bank the wake-up never met a hit's payload write, which is why the
pipeline model has three.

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
   so every entry of the covered page that exists at the marking is stale.

Results
-------

Measured with ``protocol/run.sh`` (8 threads) on the 15-core build machine while other jobs used it (load average
about 10), with ``rumur`` 2025.02.02. Times are the checker's own. Generating and compiling each verifier takes another
20 s to 30 s, and the whole script took 4 min 42 s.

========================== ============ ============ ========== ======= ==========
configuration              states       rules fired  state bits time    verdict
========================== ============ ============ ========== ======= ==========
``messages``               3,075,543    13,867,569   173        30 s    no error
``messages_r5``            152,146      477,525      117        1 s     no error
``pipeline``               4,622,683    11,800,776   380        103 s   no error
``pipeline_capture_wake``  1,192,390    2,870,841    366        18 s    no error
========================== ============ ============ ========== ======= ==========

Every cover of every configuration is hit. While the models were built, a message model with two streams took
8,399,435 states and 110 s to 220 s depending on the machine's load, and a pipeline model with four requests took
12,891,455 states and 250 s, so both were cut to the sizes above.

Broken variants
---------------

Each variant is one constant, 0 in the committed models, and each fails when set to 1. The last column names the check
that stops the committed model. With the order invariants removed, ``ORDER_BUG`` and ``ALLOC_BUG`` stop instead at the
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
``SAME_PORT_RULE``       pipeline   the interface specification's same-port rule as       a response passed an older unreleased
                                    written (F5), see the findings                        write
======================== ========== ===================================================== ==========================================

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

Findings
--------

The interface specification's rule that a write selected unheld on a response port no longer holds its successors on
that port (design review F5) lets a read pass an older write when the write in between is relaxed. A relaxed write
with a link is not held, so it is selected while the older write still waits, and the read behind it then counts as
not held. The counterexample is the bench case with the relaxed write above. The fix assumed is to apply the rule only
to a write whose own link is empty, so that no older write of the stream is unreleased (``SAME_PORT_RULE=2``). That
form passes at the pipeline model's size (4,641,017 states). The committed models keep the plan's hold, in which a held
request waits for the handshake.

The models do not cover translations larger than 4 KB. A completion that the host sent before its change can reach the
block after the invalidation has been accepted, because a posted request may pass a completion. The microarchitecture
compares old completions with the range above their own size only when they were taken before the acceptance, so a
large translation for a page outside the range that arrives later is stored with its size, although the walk would
have cleared it. The interface specification does not settle whether such a translation counts as covered, and only a
bench case with large pages can show what the RTL does.

The design review's R14 is closed by either of two rules: writing waiters only after the array write, or counting the
merges of the cycle when an entry is freed. Each alone passes the pipeline model, and only dropping both fails
(``WAKE_BUG``). The microarchitecture writes waiters from the capture on, so its free condition is the one that must
hold. ``pipeline_capture_wake`` checks that order.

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
