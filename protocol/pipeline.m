const
  STREAM_COUNT: 2;
  SLOT_COUNT: 3;
  ENTRY_COUNT: 2;
  REQUEST_LIMIT: 3;
  INVALIDATION_LIMIT: 1;
  -- 0 leaves relaxed writes out, which only the order checks need
  RELAXED_WRITES: 1;
  -- page p lies in bank p % 2; the prefetch configuration needs a third page, the one after a pair
  PAGE_COUNT: 2;

  -- broken variants, each 0 here; run.sh --bug NAME sets one to 1
  ORDER_BUG: 0;
  ALLOC_BUG: 0;
  BYPASS_BUG: 0;
  WAKE_BUG: 0;
  TAIL_BUG: 0;
  INVALIDATION_BUG: 0;
  STALE_FILL_BUG: 0;

  -- 2 the design's; 0 the plan's hold; 1 see port_keeps_order
  SAME_PORT_RULE: 2;

  -- wake-ups after the array write (0, the plan) or from the capture on (1)
  WAKE_AT_CAPTURE: 0;

  -- the final revision's sequential prefetch (1); with 0 the model is the base revision's
  PREFETCH: 0;
  -- free entries that a probe needs, the specification's four scaled to the model's entries
  PREFETCH_FREE: 2;
  -- changes of a stream's enable in the main domain in a run
  ENABLE_CHANGES: 1;

  -- broken variants of the prefetch, each 0 here
  PREFETCH_ROOM_BUG: 0;
  PREFETCH_BYPASS_BUG: 0;
  PREFETCH_RELEASE_BUG: 0;
  PREFETCH_STALE_BUG: 0;

  -- translation sizes (1): a completion is 4 KB or large, and a large one covers the region that holds every page of
  -- the model. The completion then passes the RTL's skid buffer and its bank's active record, and the invalidation
  -- engine runs the RTL's mark, walk, settle and complete states. With 0 the model is the one without sizes
  SIZES: 0;
  -- the host answers every ATS request within this many cycles of its allocation while the skid buffer has room
  -- (0: at any time or never)
  HOST_LATENCY: 0;
  -- with sizes, a bound on an invalidation: with every rspN_ready high, inv_cpl_valid rises within this many cycles
  -- of the acceptance (0: not checked)
  INVALIDATION_CYCLE_LIMIT: 0;

  -- broken variants of the sizes, 0 here. The ECO dtlb_eco1's rule: the marking makes stale only the entries whose
  -- 4 KB page lies in the range, an active record is compared with the range at the larger of its own size and the
  -- range's from the mark state to inv_cpl and held in its first cycle then, and the settle state waits for an empty
  -- skid buffer
  SIZE_ECO_BUG: 0;
  -- release 1.3's rule: as the ECO's, but only a record whose completion was taken before the acceptance is compared,
  -- and the settle state waits only for such completions in the skid buffer
  SIZE_OLD_RECORD_BUG: 0;
  -- the RTL's rule, but after the marking a record is still compared with the range at the larger of the two sizes
  -- until inv_cpl, and the settle state waits for an empty skid buffer, as in the ECO
  SIZE_SETTLE_BUG: 0;

type
  stream_t: scalarset(STREAM_COUNT);
  bank_t: 0..1;
  page_t: 0..PAGE_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  request_count_t: 0..REQUEST_LIMIT;
  invalidation_count_t: 0..INVALIDATION_LIMIT;

  -- inputs of one cycle
  request_t: 0..3 * PAGE_COUNT;
  -- entry, mapping (current or from before the change) and size (4 KB or large), or none
  completion_t: 0..4 * ENTRY_COUNT;
  invalidate_t: 0..PAGE_COUNT;
  enable_count_t: 0..ENABLE_CHANGES;

  kind_t: enum { READ, WRITE, RELAXED_WRITE };
  age_t: enum { FRESH, DOOMED, DEAD };
  position_state_t: enum { POSITION_FREE, ACCEPTED, LOOKUP, WAITING, REPLAY, READY, SELECTED, RESPONSE };
  entry_state_t: enum { ENTRY_FREE, SENT, CAPTURED, FILLING, FILLED };
  stage_kind_t: enum { EMPTY, REQUEST, FILL, PROBE };
  -- POSITION_WALK and FINISH without sizes; with sizes the RTL's states from MARK_START on
  phase_t: enum { IDLE, OPEN, DRAIN, STOP, POSITION_WALK, FINISH,
                  MARK_START, MARKING, MARK_END, WALK, SETTLE, COMPLETE };
  record_age_t: 0..3;
  latency_t: 0..HOST_LATENCY;
  invalidation_cycles_t: 0..INVALIDATION_CYCLE_LIMIT;

  position_id_t: record
    bank: bank_t;
    slot: slot_t;
  end;

  -- older_writes and allocated are the checker's own records, not design state
  position_record_t: record
    state: position_state_t;
    stream: stream_t;
    page: page_t;
    kind: kind_t;
    linked: boolean;
    link: position_id_t;
    -- passed from the cycle after the linked write's selection on; the design clears its link register a
    -- cycle later (link_cleared), and the link kept here stands for the copy that the response carries
    passed: boolean;
    link_cleared: boolean;
    entry: entry_t;
    age: age_t;
    large: boolean;
    urgent: boolean;
    owed: boolean;
    older_writes: array [bank_t] of array [slot_t] of boolean;
    allocated: boolean;
  end;

  -- a probe carries its page and asked permissions instead of a position
  stage_t: record
    kind: stage_kind_t;
    slot: slot_t;
    replay: boolean;
    entry: entry_t;
    page: page_t;
    asked_write: boolean;
  end;

  -- L2 register: what the array compare and the CAM found in L1
  result_t: record
    valid: boolean;
    probe: boolean;
    page: page_t;
    slot: slot_t;
    replay: boolean;
    hit: boolean;
    age: age_t;
    large: boolean;
    asked_write: boolean;
    matched: boolean;
    match: entry_t;
  end;

  lane_t: record
    waiting: boolean;
    waiting_slot: slot_t;
    i1: stage_t;
    l1: stage_t;
    l2: result_t;
    allocated: boolean;
    allocation: entry_t;
  end;

  row_t: record
    valid: boolean;
    write: boolean;
    asked_write: boolean;
    age: age_t;
    large: boolean;
  end;

  -- the host grants what was asked, so a captured translation's write bit is asked_write; with sizes an entry in state
  -- CAPTURED, FILLING or FILLED is its bank's active record, and filled means FILLING or FILLED
  entry_record_t: record
    state: entry_state_t;
    stale: boolean;
    page: page_t;
    asked_write: boolean;
    age: age_t;
    mapping_changed: boolean;
    by_probe: boolean;
    -- sizes: the request raced the change of another page of its region, so its answer may be the old large one
    region_changed: boolean;
    -- sizes: the host's completion is in the skid buffer
    answered: boolean;
    -- sizes, the active record: size, release 1.3's active_old, and active_age (cycles since capture or fill, up to 3)
    large: boolean;
    old: boolean;
    record_age: record_age_t;
    -- sizes, the checker's own: the record's completion may have left the host before its change, and the cycles
    -- that the ATS request has waited for its answer
    before_change: boolean;
    latency: latency_t;
  end;

  -- sizes: one entry of the completion skid buffer, ordered from the head
  skid_t: record
    valid: boolean;
    entry: entry_t;
    large: boolean;
    age: age_t;
    -- release 1.3's skid_old: the completion was in the buffer in the invalidation's acceptance cycle
    old: boolean;
    before_change: boolean;
  end;

  -- a miss decided in L2, registered for the prefetch detector
  decision_t: record
    valid: boolean;
    stream: stream_t;
    page: page_t;
    write: boolean;
  end;

  probe_t: record
    valid: boolean;
    page: page_t;
    asked_write: boolean;
  end;

  port_t: record
    selected: boolean;
    selected_slot: slot_t;
    response: boolean;
    response_slot: slot_t;
  end;

  engine_t: record
    phase: phase_t;
    page: page_t;
    walk_slot: slot_t;
    -- the checker's own: cycles since the acceptance
    cycles: invalidation_cycles_t;
  end;

  state_t: record
    positions: array [bank_t] of array [slot_t] of position_record_t;
    tail_valid: array [stream_t] of boolean;
    tail: array [stream_t] of position_id_t;
    lanes: array [bank_t] of lane_t;
    rows: array [page_t] of row_t;
    entries: array [entry_t] of entry_record_t;
    ports: array [bank_t] of port_t;
    conflict: boolean;
    engine: engine_t;
    requests_left: request_count_t;
    invalidations_left: invalidation_count_t;
    presented: boolean;
    presented0: request_t;
    presented1: request_t;
    stream0: stream_t;
    stream1: stream_t;
    decided: array [bank_t] of decision_t;
    history_valid: array [stream_t] of boolean;
    history: array [stream_t] of page_t;
    enabled: array [stream_t] of boolean;
    enable_changes_left: enable_count_t;
    probes: array [bank_t] of probe_t;
    skid: array [0..1] of skid_t;
  end;

var
  s: state_t;

-- functions

function is_write(kind: kind_t): boolean;
begin
  return kind != READ;
end;

-- request code 1 + kind + 3 * page, 0 for none
function request_page(request: request_t): page_t;
begin
  return (request - 1) / 3;
end;

function request_bank(request: request_t): bank_t;
begin
  return request_page(request) % 2;
end;

function free_entries(x: state_t): 0..ENTRY_COUNT;
var
  count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: entry_t do
    if x.entries[e].state = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function live_entry_of_page(x: state_t; page: page_t): boolean;
begin
  return exists e: entry_t do
    x.entries[e].state != ENTRY_FREE & !x.entries[e].stale & x.entries[e].page = page
  end;
end;

function request_kind(request: request_t): kind_t;
var
  code: 0..2;
begin
  code := (request - 1) % 3;
  if code = 0 then
    return READ;
  elsif code = 1 then
    return WRITE;
  end;
  return RELAXED_WRITE;
end;

function held(x: state_t; b: bank_t; i: slot_t): boolean;
begin
  return x.positions[b][i].linked & x.positions[b][i].kind != RELAXED_WRITE;
end;

-- the interface specification lets a request pass a hold whose write is already selected on
-- the same port; as first written (1) the write need only be unheld, which a relaxed write with
-- a link is; the design (2) marks a write's successors in its bank passed when it selects the
-- write ordered, without a link or itself passed
function port_keeps_order(x: state_t; b: bank_t; i: slot_t): boolean;
begin
  if SAME_PORT_RULE = 2 then
    return x.positions[b][i].passed;
  end;
  if SAME_PORT_RULE = 0 | !x.positions[b][i].linked | x.positions[b][i].link.bank != b then
    return false;
  end;
  alias write: x.positions[b][x.positions[b][i].link.slot] do
    if write.state != SELECTED & write.state != RESPONSE then
      return false;
    end;
    return !held(x, b, x.positions[b][i].link.slot);
  end;
end;

-- the rule's recursive form: every write up the link chain is selected on the same port, the
-- last without a link
function chain_selected(x: state_t; b: bank_t; i: slot_t): boolean;
begin
  if !x.positions[b][i].linked | x.positions[b][i].link.bank != b then
    return false;
  end;
  alias write: x.positions[b][x.positions[b][i].link.slot] do
    if write.state != SELECTED & write.state != RESPONSE then
      return false;
    end;
    return !write.linked | chain_selected(x, b, x.positions[b][i].link.slot);
  end;
end;

function ordered(x: state_t; b: bank_t; i: slot_t): boolean;
begin
  return !x.positions[b][i].linked | x.positions[b][i].passed;
end;

function free_slot_exists(b: bank_t; skip: boolean; skipped: slot_t): boolean;
begin
  return exists i: slot_t do
    s.positions[b][i].state = POSITION_FREE & !(skip & i = skipped)
  end;
end;

function lowest_free_slot(b: bank_t; skip: boolean; skipped: slot_t): slot_t;
begin
  for i: slot_t do
    if s.positions[b][i].state = POSITION_FREE & !(skip & i = skipped) then
      return i;
    end;
  end;
  error "no free position";
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := EMPTY;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

procedure clear_position(var position: position_record_t);
begin
  undefine position;
  position.state := POSITION_FREE;
  position.owed := false;
  for b: bank_t do
    for i: slot_t do
      position.older_writes[b][i] := false;
    end;
  end;
end;

procedure clear_entry(var entry: entry_record_t);
begin
  undefine entry;
  entry.state := ENTRY_FREE;
end;

procedure clear_row(var row: row_t);
begin
  undefine row;
  row.valid := false;
end;

-- sizes: the ECO's rule or release 1.3's instead of the RTL's
function eco_rule(): boolean;
begin
  return SIZE_ECO_BUG = 1 | SIZE_OLD_RECORD_BUG = 1;
end;

-- sizes: the ECO's range in force (range_active: mark, walk, settle and complete)
function range_active(x: state_t): boolean;
begin
  return x.engine.phase = MARK_START | x.engine.phase = MARKING | x.engine.phase = MARK_END | x.engine.phase = WALK
         | x.engine.phase = SETTLE | x.engine.phase = COMPLETE;
end;

-- sizes: active records are compared (record_compare: from the second cycle after the acceptance, that is drain,
-- stop and mark, and a register later the walk's first cycle); the ECO's while its range is in force
function record_compare(x: state_t): boolean;
begin
  if eco_rule() then
    return range_active(x);
  end;
  return x.engine.phase = DRAIN | x.engine.phase = STOP | x.engine.phase = MARK_START | x.engine.phase = MARKING
         | x.engine.phase = MARK_END | (x.engine.phase = WALK & x.engine.walk_slot = 0)
         | (SIZE_SETTLE_BUG = 1 & range_active(x));
end;

-- sizes: ingress issues no request, replay or fill (issue_hold: stop, mark and walk)
function issue_hold(phase: phase_t): boolean;
begin
  return phase = STOP | phase = MARK_START | phase = MARKING | phase = MARK_END | phase = WALK;
end;

function is_record(state: entry_state_t): boolean;
begin
  return state = CAPTURED | state = FILLING | state = FILLED;
end;

-- sizes: the bank's active record is in use
function record_busy(x: state_t; b: bank_t): boolean;
begin
  return exists e: entry_t do is_record(x.entries[e].state) & x.entries[e].page % 2 = b end;
end;

-- sizes: a record neither fills nor wakes in its first cycle while records are compared (active_hold)
function record_held(x: state_t; e: entry_t): boolean;
begin
  return SIZES = 1 & record_compare(x) & x.entries[e].state = CAPTURED & x.entries[e].record_age = 0;
end;

-- a translation of a page overlaps the range of one page at its own size; a large one covers the whole region
function overlaps(page: page_t; large: boolean; range: page_t): boolean;
begin
  return page = range | (SIZES = 1 & large);
end;

-- sizes: a record that is compared becomes stale: under the RTL's rule whatever its size and outcome, under the ECO's
-- when it overlaps the range at the larger of its own size and the range's, and under release 1.3's only when it is
-- also old
function record_clear(x: state_t; e: entry_t): boolean;
begin
  if SIZE_OLD_RECORD_BUG = 1 & !x.entries[e].old then
    return false;
  end;
  if eco_rule() | (SIZE_SETTLE_BUG = 1 & x.engine.phase != DRAIN & x.engine.phase != STOP
                   & x.engine.phase != MARK_START & x.engine.phase != MARKING & x.engine.phase != MARK_END
                   & !(x.engine.phase = WALK & x.engine.walk_slot = 0)) then
    return overlaps(x.entries[e].page, x.entries[e].large, x.engine.page);
  end;
  return true;
end;

-- a waiter of entry e may be written in this cycle
function wake_allowed(x: state_t; e: entry_t): boolean;
begin
  if SIZES = 1 then
    -- the RTL writes waiters from the capture on
    return x.entries[e].state != SENT & !record_held(x, e);
  end;
  if WAKE_AT_CAPTURE = 1 | WAKE_BUG = 1 then
    return x.entries[e].state != SENT;
  end;
  return x.entries[e].state = FILLED;
end;

function pipeline_empty(x: state_t): boolean;
begin
  return forall b: bank_t do
    !x.lanes[b].waiting & x.lanes[b].i1.kind = EMPTY & x.lanes[b].l1.kind = EMPTY & !x.lanes[b].l2.valid
  end;
end;

function waiters(x: state_t; e: entry_t): boolean;
begin
  return exists b: bank_t do exists i: slot_t do
    x.positions[b][i].state = WAITING & x.positions[b][i].entry = e
  end end;
end;

-- a released write's successors take its own link, and the tail moves back past it
procedure resolve_links(var n: state_t; b: bank_t; i: slot_t);
begin
  for c: bank_t do
    for j: slot_t do
      if n.positions[c][j].state != POSITION_FREE & n.positions[c][j].linked
         & n.positions[c][j].link.bank = b & n.positions[c][j].link.slot = i then
        n.positions[c][j].linked := n.positions[b][i].linked;
        if n.positions[b][i].linked then
          n.positions[c][j].link := n.positions[b][i].link;
        else
          undefine n.positions[c][j].link;
        end;
      end;
    end;
  end;
  alias stream: n.positions[b][i].stream do
    if n.tail_valid[stream] & n.tail[stream].bank = b & n.tail[stream].slot = i then
      n.tail_valid[stream] := n.positions[b][i].linked;
      if n.positions[b][i].linked then
        n.tail[stream] := n.positions[b][i].link;
      else
        undefine n.tail[stream];
      end;
    end;
  end;
end;

-- the link comes from the tail after this cycle's handshakes and after port 0's request
procedure accept(var n: state_t; b: bank_t; i: slot_t; stream: stream_t; page: page_t; kind: kind_t;
                 handshake0: boolean; handshake1: boolean;
                 var tail_valid: array [stream_t] of boolean; var tail: array [stream_t] of position_id_t);
begin
  alias position: n.positions[b][i] do
    position.state := ACCEPTED;
    position.stream := stream;
    position.page := page;
    position.kind := kind;
    position.urgent := false;
    position.owed := false;
    position.passed := false;
    position.link_cleared := false;
    position.linked := tail_valid[stream] & ALLOC_BUG = 0;
    if tail_valid[stream] & ALLOC_BUG = 0 then
      position.link := tail[stream];
    end;
    for c: bank_t do
      for j: slot_t do
        position.older_writes[c][j] :=
          n.positions[c][j].state != POSITION_FREE & n.positions[c][j].stream = stream
          & is_write(n.positions[c][j].kind)
          & !(c = b & j = i)
          & !(c = 0 & handshake0 & j = s.ports[0].response_slot)
          & !(c = 1 & handshake1 & j = s.ports[1].response_slot);
      end;
    end;
    if is_write(kind) & ALLOC_BUG = 0 then
      n.tail_valid[stream] := true;
      n.tail[stream].bank := b;
      n.tail[stream].slot := i;
      tail_valid[stream] := true;
      tail[stream] := n.tail[stream];
    end;
  end;
end;

-- the pre-review order: the link is taken when the request enters its lane, lane 0 first
procedure link_late(var n: state_t; b: bank_t; i: slot_t);
begin
  alias position: n.positions[b][i] do
    position.linked := n.tail_valid[position.stream];
    if position.linked then
      position.link := n.tail[position.stream];
    end;
    if is_write(position.kind) then
      n.tail_valid[position.stream] := true;
      n.tail[position.stream].bank := b;
      n.tail[position.stream].slot := i;
    end;
  end;
end;

-- sizes: the ECO's settle state waits for a completion in the skid buffer (completions_waiting), release 1.3's only
-- for the completions that were in the buffer at the acceptance; the RTL's waits for none
function skid_waits_settle(x: state_t): boolean;
begin
  return (eco_rule() | SIZE_SETTLE_BUG = 1)
         & exists k: 0..1 do x.skid[k].valid & (SIZE_OLD_RECORD_BUG = 0 | x.skid[k].old) end;
end;

-- sizes: the settle state ends in this cycle, and inv_cpl_valid rises in the next
function settle_ends(x: state_t): boolean;
begin
  return x.engine.phase = SETTLE
         & !exists b: bank_t do exists i: slot_t do x.positions[b][i].owed end end
         & (INVALIDATION_BUG = 1 | forall b: bank_t do !x.ports[b].selected & !x.ports[b].response end)
         & !skid_waits_settle(x);
end;

-- the marking: every entry whose 4 KB page is the range's becomes stale; with sizes every entry of the PASID, that is
-- every entry, whatever its page
procedure mark_entries(var n: state_t; page: page_t; var marked_cover: boolean);
begin
  for e: entry_t do
    if n.entries[e].state != ENTRY_FREE & (n.entries[e].page = page | (SIZES = 1 & !eco_rule()))
       & !(PREFETCH_STALE_BUG = 1 & n.entries[e].by_probe) then
      n.entries[e].stale := true;
      marked_cover := marked_cover | PREFETCH = 0 | n.entries[e].by_probe;
    end;
  end;
end;

-- inv_cpl: every doomed copy is dead from now on
procedure complete_invalidation(var n: state_t);
begin
  for page: page_t do
    if n.rows[page].valid & n.rows[page].age = DOOMED then
      n.rows[page].age := DEAD;
    end;
  end;
  for b: bank_t do
    if n.lanes[b].l2.valid & !n.lanes[b].l2.probe & n.lanes[b].l2.hit & n.lanes[b].l2.age = DOOMED then
      n.lanes[b].l2.age := DEAD;
    end;
    for i: slot_t do
      if !isundefined(n.positions[b][i].age) & n.positions[b][i].age = DOOMED then
        n.positions[b][i].age := DEAD;
      end;
    end;
  end;
  for e: entry_t do
    if n.entries[e].state != ENTRY_FREE & !isundefined(n.entries[e].age)
       & n.entries[e].age = DOOMED then
      n.entries[e].age := DEAD;
    end;
  end;
  if SIZES = 1 then
    for k: 0..1 do
      if n.skid[k].valid & n.skid[k].age = DOOMED then
        n.skid[k].age := DEAD;
      end;
    end;
  end;
end;

-- one clock cycle of the whole block; every stage reads s and writes n

procedure cycle(port0: request_t; stream0: stream_t; port1: request_t; stream1: stream_t;
                ready0: boolean; ready1: boolean;
                completion: 0..ENTRY_COUNT; old: boolean; large: boolean; invalidate: invalidate_t);
var
  n: state_t;
  handshake: array [bank_t] of boolean;
  payload_busy: array [bank_t] of boolean;
  accepted: array [bank_t] of 0..2;
  accepted_slot: array [bank_t] of array [0..1] of slot_t;
  slot0: slot_t;
  slot1: slot_t;
  allocated_now: array [entry_t] of boolean;
  found: boolean;
  chosen: entry_t;
  woken: boolean;
  demand_replayed: boolean;
  probe_allocated: boolean;
  probe_made: boolean;
  probe_hit: boolean;
  probe_matched: boolean;
  probe_bypassed: boolean;
  probe_refused: boolean;
  pair_in_cycle: boolean;
  probe_page: page_t;
  probe_write: boolean;
  tail_valid: array [stream_t] of boolean;
  tail: array [stream_t] of position_id_t;
  stale_absorbed: boolean;
  stale_absorbed_by_probe: boolean;
  old_taken: boolean;
  walk_replayed: boolean;
  skid_waits_marking: boolean;
  skid_waits_record: boolean;
  record_first_cleared: boolean;
  late_large_cleared: boolean;
  walk_replayed_large: boolean;
  settle_waits_skid: boolean;
  settle_skips_skid: boolean;
  walk_cleared_large: boolean;
  large_stored: boolean;
  taken_at_acceptance: boolean;
  late_discarded: boolean;
  uncovered_replayed: boolean;
  pushed: boolean;
  marked_cover: boolean;
  completion_waits: boolean;
  lookup_at_completion: boolean;
begin
  n := s;
  slot0 := 0;
  stale_absorbed := false;
  stale_absorbed_by_probe := false;
  old_taken := false;
  walk_replayed := false;
  skid_waits_marking := false;
  skid_waits_record := false;
  record_first_cleared := false;
  late_large_cleared := false;
  walk_replayed_large := false;
  settle_waits_skid := false;
  settle_skips_skid := false;
  walk_cleared_large := false;
  large_stored := false;
  taken_at_acceptance := false;
  late_discarded := false;
  uncovered_replayed := false;
  marked_cover := false;
  completion_waits := false;
  lookup_at_completion := false;

  -- sizes: active records age up to 3; a capture or a fill below sets the age to 0 again
  if SIZES = 1 then
    for e: entry_t do
      if is_record(s.entries[e].state) & s.entries[e].record_age < 3 then
        n.entries[e].record_age := s.entries[e].record_age + 1;
      end;
      if HOST_LATENCY > 0 & s.entries[e].state = SENT & !s.entries[e].answered
         & s.entries[e].latency < HOST_LATENCY then
        n.entries[e].latency := s.entries[e].latency + 1;
      end;
    end;
  end;

  -- response handshakes, checked against the requester's view of order and data
  handshake[0] := s.ports[0].response & ready0;
  handshake[1] := s.ports[1].response & ready1;
  cover handshake[0] & handshake[1] "two responses in one cycle";
  -- the bound configuration keeps every ready high and the host quick, so it leaves the covers of a stalled port
  -- and of a late host to the others
  cover INVALIDATION_CYCLE_LIMIT > 0
    | exists b: bank_t do
      s.ports[b].response & !handshake[b] & is_write(s.positions[b][s.ports[b].response_slot].kind)
      & exists i: slot_t do
        s.positions[1 - b][i].state = READY & s.positions[1 - b][i].linked
        & s.positions[1 - b][i].link.bank = b & s.positions[1 - b][i].link.slot = s.ports[b].response_slot
      end
    end
    "a ready request waits for a write stalled at the other port";
  for b: bank_t do
    if handshake[b] then
      alias position: s.positions[b][s.ports[b].response_slot] do
        if position.kind != RELAXED_WRITE then
          for c: bank_t do
            for j: slot_t do
              assert !position.older_writes[c][j] "response passed an older unreleased write of its stream";
            end;
          end;
        end;
        assert position.age != DEAD "response carries a translation that a completed invalidation covered";
      end;
      n.ports[b].response := false;
      undefine n.ports[b].response_slot;
    end;
  end;

  -- R2: payload read, response register loaded
  for b: bank_t do
    if s.ports[b].selected & (!s.ports[b].response | handshake[b]) then
      n.ports[b].response := true;
      n.ports[b].response_slot := s.ports[b].selected_slot;
      n.positions[b][s.ports[b].selected_slot].state := RESPONSE;
      n.ports[b].selected := false;
      undefine n.ports[b].selected_slot;
    end;
  end;

  -- R1: one eligible position a payload bank, urgent first; stalled while invalidating
  if s.engine.phase = IDLE then
    for b: bank_t do
      if !n.ports[b].selected then
        found := false;
        for pass: 0..1 do
          for i: slot_t do
            if !found & s.positions[b][i].state = READY
               & (!held(s, b, i) | port_keeps_order(s, b, i))
               & (pass = 1 | s.positions[b][i].urgent) then
              found := true;
              n.positions[b][i].state := SELECTED;
              n.positions[b][i].urgent := false;
              n.ports[b].selected := true;
              n.ports[b].selected_slot := i;
              if SAME_PORT_RULE = 2 & ordered(s, b, i) then
                for j: slot_t do
                  if s.positions[b][j].state != POSITION_FREE & s.positions[b][j].linked
                     & s.positions[b][j].link.bank = b & s.positions[b][j].link.slot = i then
                    n.positions[b][j].passed := true;
                  end;
                end;
              end;
              if ORDER_BUG = 1 & is_write(s.positions[b][i].kind) then
                resolve_links(n, b, i);
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- a pass cycle ends
  if SAME_PORT_RULE = 2 then
    for b: bank_t do
      for i: slot_t do
        if s.positions[b][i].state != POSITION_FREE & s.positions[b][i].passed then
          n.positions[b][i].link_cleared := true;
        end;
      end;
    end;
  end;

  -- links move at the handshake, so a write stalled in a response register still holds
  if ORDER_BUG = 0 then
    for b: bank_t do
      if handshake[b] & is_write(s.positions[b][s.ports[b].response_slot].kind) then
        resolve_links(n, b, s.ports[b].response_slot);
      end;
    end;
  end;

  -- L2: hit writes the payload row; miss merges (CAM from L1, or the bypass of last
  -- cycle's allocation) or allocates, else replays
  for e: entry_t do
    allocated_now[e] := false;
  end;
  demand_replayed := false;
  probe_allocated := false;
  probe_hit := false;
  probe_matched := false;
  probe_bypassed := false;
  probe_refused := false;
  for b: bank_t do
    payload_busy[b] := false;
    n.lanes[b].allocated := false;
    undefine n.lanes[b].allocation;
    undefine n.decided[b];
    n.decided[b].valid := false;
    alias result: s.lanes[b].l2 do
      if result.valid & result.probe then
        -- a probe has no position: dropped when the array or a live entry holds its page,
        -- allocates only while PREFETCH_FREE entries are free
        found := result.hit | result.matched;
        probe_hit := probe_hit | result.hit;
        probe_matched := probe_matched | (!result.hit & result.matched);
        if !found & s.lanes[b].allocated then
          alias last: s.entries[s.lanes[b].allocation] do
            if last.state != ENTRY_FREE & !last.stale & last.page = result.page then
              found := true;
              probe_bypassed := true;
            end;
          end;
        end;
        if !found then
          if free_entries(s) >= PREFETCH_FREE | (PREFETCH_ROOM_BUG = 1 & free_entries(s) >= 1) then
            for e: entry_t do
              if !found & s.entries[e].state = ENTRY_FREE & !allocated_now[e] then
                found := true;
                chosen := e;
              end;
            end;
          else
            probe_refused := true;
          end;
          if found then
            assert !live_entry_of_page(s, result.page) "probe allocates beside a live entry of its page";
            allocated_now[chosen] := true;
            probe_allocated := true;
            n.entries[chosen].state := SENT;
            n.entries[chosen].stale := false;
            n.entries[chosen].page := result.page;
            n.entries[chosen].asked_write := result.asked_write;
            n.entries[chosen].mapping_changed := false;
            n.entries[chosen].by_probe := true;
            if SIZES = 1 then
              n.entries[chosen].answered := false;
              n.entries[chosen].region_changed := false;
              n.entries[chosen].latency := 0;
            end;
            if PREFETCH_BYPASS_BUG = 0 then
              n.lanes[b].allocated := true;
              n.lanes[b].allocation := chosen;
            end;
          end;
        end;
      elsif result.valid then
      alias position: n.positions[b][result.slot] do
        if result.hit then
          position.state := READY;
          position.age := result.age;
          if SIZES = 1 then
            position.large := result.large;
          end;
          position.urgent := !result.replay
                             & (!held(s, b, result.slot) | s.positions[b][result.slot].link_cleared);
          payload_busy[b] := true;
        else
          found := false;
          if result.matched then
            found := true;
            chosen := result.match;
          elsif BYPASS_BUG = 0 & s.lanes[b].allocated then
            alias last: s.entries[s.lanes[b].allocation] do
              if last.state != ENTRY_FREE & !last.stale & last.page = result.page
                 & (last.asked_write | !result.asked_write) then
                found := true;
                chosen := s.lanes[b].allocation;
                cover true "back-to-back misses merge through the bypass";
                cover PREFETCH = 0 | last.by_probe "a miss merges into a probe's entry through the bypass";
              end;
            end;
          end;
          if found then
            assert s.entries[chosen].state != ENTRY_FREE & s.entries[chosen].page = result.page
              "merge into a freed or reused miss entry";
            cover s.entries[chosen].state = FILLING & s.lanes[b].l1.kind = FILL & s.lanes[b].l1.entry = chosen
              "merge in the cycle the fill writes the array";
            cover s.entries[chosen].state = CAPTURED "merge into a captured entry";
            cover PREFETCH = 0 | s.entries[chosen].by_probe "a miss merges into a probe's entry";
            position.state := WAITING;
            position.entry := chosen;
            if PREFETCH = 1 then
              position.allocated := false;
            end;
          else
            for e: entry_t do
              if !found & s.entries[e].state = ENTRY_FREE & !allocated_now[e] then
                found := true;
                chosen := e;
              end;
            end;
            if found then
              allocated_now[chosen] := true;
              n.entries[chosen].state := SENT;
              n.entries[chosen].stale := false;
              n.entries[chosen].page := result.page;
              n.entries[chosen].asked_write := result.asked_write;
              n.entries[chosen].mapping_changed := false;
              if SIZES = 1 then
                n.entries[chosen].answered := false;
                n.entries[chosen].region_changed := false;
                n.entries[chosen].latency := 0;
              end;
              if PREFETCH = 1 then
                n.entries[chosen].by_probe := false;
                position.allocated := true;
              end;
              n.lanes[b].allocated := true;
              n.lanes[b].allocation := chosen;
              position.state := WAITING;
              position.entry := chosen;
            else
              position.state := REPLAY;
              demand_replayed := true;
              cover true "miss finds no free entry";
            end;
          end;
          -- a miss that merged or allocated counts for the prefetch detector
          if PREFETCH = 1 & position.state = WAITING then
            n.decided[b].valid := true;
            n.decided[b].stream := position.stream;
            n.decided[b].page := result.page;
            n.decided[b].write := is_write(position.kind);
          end;
        end;
      end;
      end;
    end;
  end;
  assert !(demand_replayed & probe_allocated) "a miss replays in the cycle a probe allocates";
  -- with PREFETCH clear the prefetch covers hold trivially
  cover PREFETCH = 0 | probe_hit "probe dropped on a hit";
  cover PREFETCH = 0 | probe_matched "probe dropped on an outstanding entry";
  cover PREFETCH = 0 | probe_bypassed "probe dropped through the bypass";
  cover PREFETCH = 0 | probe_refused "probe dropped for want of room";
  cover PREFETCH = 0 | probe_allocated "probe allocates an entry";
  cover PREFETCH = 0 | probe_allocated & exists b: bank_t do s.lanes[b].l2.valid & !s.lanes[b].l2.probe
      & !s.lanes[b].l2.hit & !s.lanes[b].l2.matched end
    "a probe and a miss allocate in one cycle";

  -- L1: array read and compare, CAM on the key registered in I1; a fill writes the array
  for b: bank_t do
    clear_result(n.lanes[b].l2);
    alias stage: s.lanes[b].l1 do
      if stage.kind = REQUEST then
        alias kind: s.positions[b][stage.slot].kind do
        alias page: s.positions[b][stage.slot].page do
        alias row: s.rows[page] do
          n.lanes[b].l2.valid := true;
          n.lanes[b].l2.probe := false;
          n.lanes[b].l2.page := page;
          n.lanes[b].l2.slot := stage.slot;
          n.lanes[b].l2.replay := stage.replay;
          n.lanes[b].l2.hit := row.valid & (kind = READ | row.write);
          cover row.valid & !row.write & is_write(kind) "write upgrade miss";
          if n.lanes[b].l2.hit then
            assert row.age != DEAD "a lookup found a translation that a completed invalidation covered";
            n.lanes[b].l2.age := row.age;
            if SIZES = 1 then
              n.lanes[b].l2.large := row.large;
            end;
          else
            n.lanes[b].l2.asked_write := is_write(kind);
            n.lanes[b].l2.matched := false;
            for e: entry_t do
              if !n.lanes[b].l2.matched & s.entries[e].state != ENTRY_FREE & !s.entries[e].stale
                 & s.entries[e].page = page & (s.entries[e].asked_write | !is_write(kind)) then
                n.lanes[b].l2.matched := true;
                n.lanes[b].l2.match := e;
              end;
            end;
          end;
        end;
        end;
        end;
      elsif stage.kind = PROBE then
        -- the probe finds its page whatever the permissions held or asked
        n.lanes[b].l2.valid := true;
        n.lanes[b].l2.probe := true;
        n.lanes[b].l2.page := stage.page;
        n.lanes[b].l2.asked_write := stage.asked_write;
        n.lanes[b].l2.hit := s.rows[stage.page].valid;
        n.lanes[b].l2.matched := live_entry_of_page(s, stage.page);
      elsif stage.kind = FILL then
        -- a stale entry never writes the array
        alias page: s.entries[stage.entry].page do
        if !s.entries[stage.entry].stale | STALE_FILL_BUG = 1 then
          n.rows[page].valid := true;
          n.rows[page].write := s.entries[stage.entry].asked_write;
          n.rows[page].asked_write := s.entries[stage.entry].asked_write;
          n.rows[page].age := s.entries[stage.entry].age;
          if SIZES = 1 then
            n.rows[page].large := s.entries[stage.entry].large;
            large_stored := large_stored | s.entries[stage.entry].large;
          end;
        end;
        end;
        n.entries[stage.entry].state := FILLED;
      end;
    end;
  end;

  -- I1 to L1
  for b: bank_t do
    n.lanes[b].l1 := s.lanes[b].i1;
  end;

  -- accept, port 0 first
  cover exists b: bank_t do
      handshake[b]
      & ((port0 != 0 & stream0 = s.positions[b][s.ports[b].response_slot].stream)
         | (port1 != 0 & stream1 = s.positions[b][s.ports[b].response_slot].stream))
      & s.tail_valid[s.positions[b][s.ports[b].response_slot].stream]
      & s.tail[s.positions[b][s.ports[b].response_slot].stream].bank = b
      & s.tail[s.positions[b][s.ports[b].response_slot].stream].slot = s.ports[b].response_slot
    end
    "request accepted in the cycle its stream's last write is released";
  -- the second write is a relaxed one, which is not held
  cover RELAXED_WRITES = 0
        | handshake[0] & handshake[1]
        & exists b: bank_t do
          s.positions[b][s.ports[b].response_slot].linked
          & s.positions[b][s.ports[b].response_slot].link.bank = 1 - b
          & s.positions[b][s.ports[b].response_slot].link.slot = s.ports[1 - b].response_slot
        end
    "two chained writes released in one cycle";
  accepted[0] := 0;
  accepted[1] := 0;
  if TAIL_BUG = 1 then
    tail_valid := s.tail_valid;
    tail := s.tail;
  else
    tail_valid := n.tail_valid;
    tail := n.tail;
  end;
  if port0 != 0 then
    slot0 := lowest_free_slot(request_bank(port0), false, 0);
    accept(n, request_bank(port0), slot0, stream0, request_page(port0), request_kind(port0), handshake[0], handshake[1],
           tail_valid, tail);
    accepted_slot[request_bank(port0)][accepted[request_bank(port0)]] := slot0;
    accepted[request_bank(port0)] := accepted[request_bank(port0)] + 1;
  end;
  if port1 != 0 then
    slot1 := lowest_free_slot(request_bank(port1),
                              port0 != 0 & request_bank(port0) = request_bank(port1), slot0);
    accept(n, request_bank(port1), slot1, stream1, request_page(port1), request_kind(port1), handshake[0], handshake[1],
           tail_valid, tail);
    accepted_slot[request_bank(port1)][accepted[request_bank(port1)]] := slot1;
    accepted[request_bank(port1)] := accepted[request_bank(port1)] + 1;
  end;
  n.requests_left := s.requests_left - accepted[0] - accepted[1];

  -- prefetch detector, on the misses that L2 decided in the previous cycle: a stream's
  -- misses of one cycle are taken in ascending page order, and a miss on the page after
  -- the stream's last miss asks for the page after it, unless it is the last page; the
  -- probe register it loads is offered to the lane in the same cycle
  pair_in_cycle := false;
  if PREFETCH = 1 then
    for stream: stream_t do
      probe_made := false;
      for page: page_t do
        for b: bank_t do
          if s.decided[b].valid & s.decided[b].stream = stream & s.decided[b].page = page then
            if n.history_valid[stream] & n.history[stream] + 1 = page & page + 1 < PAGE_COUNT
               & s.enabled[stream] & s.engine.phase = IDLE & invalidate = 0 then
              probe_made := true;
              probe_page := page + 1;
              probe_write := s.decided[b].write;
              pair_in_cycle := pair_in_cycle | (s.decided[1 - b].valid & s.decided[1 - b].stream = stream);
            end;
            n.history_valid[stream] := true;
            n.history[stream] := page;
          end;
        end;
      end;
      -- a newer probe replaces one still waiting for its lane
      if probe_made then
        n.probes[probe_page % 2].valid := true;
        n.probes[probe_page % 2].page := probe_page;
        n.probes[probe_page % 2].asked_write := probe_write;
      end;
    end;
  end;

  cover PREFETCH = 0 | pair_in_cycle "two consecutive misses of a stream decided in one cycle";

  -- lane arbitration into I1: the waiting request, then new ones oldest first; replays
  -- and fills only in cycles the requests leave free, and not while the engine stops
  n.conflict := false;
  for b: bank_t do
    clear_stage(n.lanes[b].i1);
    if s.lanes[b].waiting then
      assert accepted[b] = 0 "request accepted while ready was low";
      n.lanes[b].i1.kind := REQUEST;
      n.lanes[b].i1.slot := s.lanes[b].waiting_slot;
      n.lanes[b].i1.replay := false;
      n.positions[b][s.lanes[b].waiting_slot].state := LOOKUP;
      if ALLOC_BUG = 1 then
        link_late(n, b, s.lanes[b].waiting_slot);
      end;
      n.lanes[b].waiting := false;
      undefine n.lanes[b].waiting_slot;
    elsif accepted[b] > 0 then
      n.lanes[b].i1.kind := REQUEST;
      n.lanes[b].i1.slot := accepted_slot[b][0];
      n.lanes[b].i1.replay := false;
      n.positions[b][accepted_slot[b][0]].state := LOOKUP;
      if ALLOC_BUG = 1 then
        link_late(n, b, accepted_slot[b][0]);
      end;
      if accepted[b] = 2 then
        n.lanes[b].waiting := true;
        n.lanes[b].waiting_slot := accepted_slot[b][1];
        n.conflict := true;
        cover true "both ports to one bank";
      end;
    elsif (SIZES = 0 & s.engine.phase != STOP) | (SIZES = 1 & !issue_hold(s.engine.phase)) then
      found := false;
      for i: slot_t do
        if !found & s.positions[b][i].state = REPLAY then
          found := true;
          n.lanes[b].i1.kind := REQUEST;
          n.lanes[b].i1.slot := i;
          n.lanes[b].i1.replay := true;
          n.positions[b][i].state := LOOKUP;
          n.positions[b][i].owed := false;
          undefine n.positions[b][i].age;
        end;
      end;
      for e: entry_t do
        -- with sizes a stale record or one in its held first cycle requests no fill (fill_valid)
        if !found & s.entries[e].state = CAPTURED & s.entries[e].page % 2 = b
           & (SIZES = 0 | (!s.entries[e].stale & !record_held(s, e))) then
          found := true;
          n.lanes[b].i1.kind := FILL;
          n.lanes[b].i1.entry := e;
          n.entries[e].state := FILLING;
          if SIZES = 1 then
            n.entries[e].record_age := 0;
          end;
        end;
      end;
      -- a probe takes only a cycle that requests, replays and fills leave free, and none
      -- while an invalidation runs
      if !found & n.probes[b].valid & s.engine.phase = IDLE then
        n.lanes[b].i1.kind := PROBE;
        n.lanes[b].i1.page := n.probes[b].page;
        n.lanes[b].i1.asked_write := n.probes[b].asked_write;
        undefine n.probes[b];
        n.probes[b].valid := false;
      end;
    end;
  end;

  -- wake-up, one row a payload bank a cycle when L2 leaves the write port free; a
  -- stale entry's waiters go to replay instead
  for b: bank_t do
    woken := false;
    for i: slot_t do
      alias position: s.positions[b][i] do
        cover payload_busy[b] & position.state = WAITING & wake_allowed(s, position.entry)
          "wake-up waits for a hit's payload write";
        if !woken & !payload_busy[b] & position.state = WAITING
           & wake_allowed(s, position.entry) then
          woken := true;
          if s.entries[position.entry].stale then
            n.positions[b][i].state := REPLAY;
            cover true "waiter of an entry that turned stale replays at wake-up";
            uncovered_replayed := uncovered_replayed
              | (SIZES = 1 & s.entries[position.entry].before_change & s.entries[position.entry].age = FRESH);
          else
            assert SIZES = 0 | !s.entries[position.entry].before_change
              "a waiter was given the outcome of a completion that left the host before its change";
            assert !is_write(position.kind) | s.entries[position.entry].asked_write
              "write woken by an entry that did not ask for write";
            assert s.entries[position.entry].age != DEAD
              "a waiter was written a translation that a completed invalidation covered";
            n.positions[b][i].state := READY;
            n.positions[b][i].age := s.entries[position.entry].age;
            if SIZES = 1 then
              n.positions[b][i].large := s.entries[position.entry].large;
            end;
            n.positions[b][i].urgent := false;
          end;
          undefine n.positions[b][i].entry;
        end;
      end;
    end;
  end;

  -- ATS completion: captured for the fill, or absorbed by a stale entry
  if SIZES = 0 & completion != ENTRY_COUNT then
    alias entry: s.entries[completion] do
      if entry.state != SENT then
        error "ATS completion for an entry that is not waiting for one";
      end;
      if entry.stale then
        for b: bank_t do
          for i: slot_t do
            if n.positions[b][i].state = WAITING & n.positions[b][i].entry = completion then
              n.positions[b][i].state := REPLAY;
              undefine n.positions[b][i].entry;
            end;
          end;
        end;
        clear_entry(n.entries[completion]);
        stale_absorbed := true;
        stale_absorbed_by_probe := PREFETCH = 0 | entry.by_probe;
      elsif PREFETCH_RELEASE_BUG = 1 & entry.by_probe & !waiters(s, completion) then
        clear_entry(n.entries[completion]);
      else
        n.entries[completion].state := CAPTURED;
        if !old then
          n.entries[completion].age := FRESH;
        elsif s.engine.phase != IDLE then
          n.entries[completion].age := DOOMED;
          old_taken := true;
        else
          n.entries[completion].age := DEAD;
        end;
        n.entries[completion].mapping_changed := false;
      end;
    end;
  end;

  -- sizes: the completion enters the skid buffer, whose head is captured into its bank's active record a cycle later
  -- at the earliest: not while the marking reads the entries, and not while the bank's record is in use
  if SIZES = 1 then
    if s.skid[0].valid then
      alias head: s.skid[0] do
      alias entry: s.entries[head.entry] do
        if entry.state != SENT | !entry.answered then
          error "skid buffer head for an entry that does not wait for it";
        end;
        if s.engine.phase = MARKING then
          skid_waits_marking := true;
        elsif record_busy(s, entry.page % 2) then
          skid_waits_record := true;
        else
          -- a stale entry's completion is captured too: its record fills nothing and sends its waiters to replay
          stale_absorbed := entry.stale;
          late_discarded := entry.stale & head.before_change & s.engine.phase = IDLE;
          stale_absorbed_by_probe := entry.stale & (PREFETCH = 0 | entry.by_probe);
          n.entries[head.entry].state := CAPTURED;
          n.entries[head.entry].answered := false;
          n.entries[head.entry].mapping_changed := false;
          n.entries[head.entry].region_changed := false;
          n.entries[head.entry].record_age := 0;
          n.entries[head.entry].large := head.large;
          n.entries[head.entry].age := head.age;
          n.entries[head.entry].before_change := head.before_change;
          old_taken := old_taken | head.age = DOOMED;
          -- active_old: skid_old, or taken in the acceptance cycle
          n.entries[head.entry].old := head.old | invalidate != 0;
          n.skid[0] := s.skid[1];
          undefine n.skid[1];
          n.skid[1].valid := false;
        end;
      end;
      end;
    end;
    -- skid_old: set for the completions that wait in the buffer in the acceptance cycle
    if invalidate != 0 then
      for k: 0..1 do
        if n.skid[k].valid then
          n.skid[k].old := true;
        end;
      end;
    end;
    if completion != ENTRY_COUNT then
      if s.entries[completion].state != SENT | s.entries[completion].answered then
        error "ATS completion for an entry that is not waiting for one";
      end;
      pushed := false;
      for k: 0..1 do
        if !pushed & !n.skid[k].valid then
          pushed := true;
          n.skid[k].valid := true;
          n.skid[k].entry := completion;
          n.skid[k].large := large;
          n.skid[k].old := false;
          -- a completion taken in the acceptance cycle may have left the host before its change too
          n.skid[k].before_change := old | invalidate != 0;
          -- an old 4 KB translation of a page outside the range is not covered and equals a current one
          if !old | (s.entries[completion].region_changed & !large) then
            n.skid[k].age := FRESH;
          elsif s.engine.phase != IDLE then
            n.skid[k].age := DOOMED;
            old_taken := true;
          else
            n.skid[k].age := DEAD;
          end;
        end;
      end;
      assert pushed "ATS completion taken while the skid buffer is full";
      taken_at_acceptance := invalidate != 0;
      n.entries[completion].answered := true;
    end;

    -- record_clear
    if record_compare(s) then
      for e: entry_t do
        if is_record(s.entries[e].state) & !s.entries[e].stale & record_clear(s, e) then
          n.entries[e].stale := true;
          if record_held(s, e) then
            record_first_cleared := true;
            late_large_cleared := late_large_cleared
              | (!s.entries[e].old & s.entries[e].large & s.entries[e].page != s.engine.page);
          end;
        end;
      end;
    end;
    -- active_old: every record in use at the acceptance is old
    if invalidate != 0 then
      for e: entry_t do
        if is_record(n.entries[e].state) then
          n.entries[e].old := true;
        end;
      end;
    end;
  end;
  cover stale_absorbed "stale entry absorbs its completion";
  cover stale_absorbed_by_probe "a probe's stale entry absorbs its completion";
  cover old_taken "completion with the mapping from before the change";
  cover SIZES = 0 | skid_waits_marking "a completion waits in the skid buffer while the marking reads the entries";
  cover SIZES = 0 | skid_waits_record "a completion waits in the skid buffer for its bank's record";
  cover SIZES = 0 | record_first_cleared "a record is marked stale in its held first cycle";
  cover SIZES = 0 | late_large_cleared
    "a large completion for another page, taken from the acceptance on, is marked stale";
  cover SIZES = 0 | taken_at_acceptance "a completion taken in the acceptance cycle";
  cover SIZES = 0 | eco_rule() | HOST_LATENCY > 0 | late_discarded
    "a completion that left the host before its change, taken after inv_cpl, is discarded";
  cover SIZES = 0 | eco_rule() | uncovered_replayed
    "a waiter of a completion that left the host before its change and covers nothing is replayed";

  -- an entry is freed once no waiting position refers to it, this cycle's merges included
  for e: entry_t do
    if WAKE_BUG = 1 then
      if n.entries[e].state = FILLED
         & !exists b: bank_t do exists i: slot_t do
              s.positions[b][i].state = WAITING & s.positions[b][i].entry = e
              & n.positions[b][i].state = WAITING
            end end then
        clear_entry(n.entries[e]);
      end;
    elsif SIZES = 1 then
      -- active_free: the record is three cycles old, settled (filled three cycles ago, or stale and not filled) and
      -- no position waits on it
      if (s.entries[e].state = FILLED | (s.entries[e].state = CAPTURED & s.entries[e].stale))
         & s.entries[e].record_age = 3 & n.entries[e].state = s.entries[e].state & !waiters(n, e) then
        clear_entry(n.entries[e]);
      end;
    elsif n.entries[e].state = FILLED & !waiters(n, e) then
      clear_entry(n.entries[e]);
    end;
  end;

  -- invalidation engine
  switch s.engine.phase
  case IDLE:
    if invalidate != 0 then
      n.invalidations_left := s.invalidations_left - 1;
      n.engine.phase := OPEN;
      n.engine.page := invalidate - 1;
      undefine n.engine.walk_slot;
      if INVALIDATION_CYCLE_LIMIT > 0 then
        n.engine.cycles := 1;
      end;
      -- probes still waiting for their lane are dropped
      for b: bank_t do
        cover PREFETCH = 0 | s.probes[b].valid & n.probes[b].valid "a waiting probe dropped by an invalidation";
        undefine n.probes[b];
        n.probes[b].valid := false;
      end;
    end;
  case OPEN:
    -- ready was still high in this cycle
    n.engine.phase := DRAIN;
  case DRAIN:
    if forall b: bank_t do !s.lanes[b].waiting end then
      n.engine.phase := STOP;
    end;
  case STOP:
    if pipeline_empty(s) then
      if SIZES = 1 then
        n.engine.phase := MARK_START;
      else
        mark_entries(n, s.engine.page, marked_cover);
        clear_row(n.rows[s.engine.page]);
        n.engine.phase := POSITION_WALK;
        n.engine.walk_slot := 0;
      end;
    end;
  case POSITION_WALK:
    alias i: s.engine.walk_slot do
    alias bank: s.engine.page % 2 do
      if s.positions[bank][i].state = READY & s.positions[bank][i].page = s.engine.page then
        n.positions[bank][i].state := REPLAY;
        walk_replayed := true;
        n.positions[bank][i].urgent := false;
        undefine n.positions[bank][i].age;
      end;
      if i = SLOT_COUNT - 1 then
        -- every replay pending when the walk ends is owed to the invalidation
        for b: bank_t do
          for j: slot_t do
            n.positions[b][j].owed := n.positions[b][j].state = REPLAY;
          end;
        end;
        n.engine.phase := FINISH;
        undefine n.engine.walk_slot;
      else
        n.engine.walk_slot := i + 1;
      end;
    end;
    end;
  case FINISH:
    completion_waits := !exists b: bank_t do exists i: slot_t do s.positions[b][i].owed end end
                        & exists b: bank_t do s.ports[b].response & !handshake[b] end;
    if !exists b: bank_t do exists i: slot_t do s.positions[b][i].owed end end
       & (INVALIDATION_BUG = 1 | forall b: bank_t do !s.ports[b].selected & !s.ports[b].response end) then
      -- inv_cpl leaves; from now on the host holds every copy it covered as dead
      complete_invalidation(n);
      lookup_at_completion := exists b: bank_t do exists i: slot_t do s.positions[b][i].state = LOOKUP end end;
      undefine n.engine;
      n.engine.phase := IDLE;
    end;

  -- sizes: the RTL's states from the mark on, in which the range is in force
  case MARK_START:
    -- mark_start: the miss file begins to read its entries at the end of this cycle
    n.engine.phase := MARKING;
  case MARKING:
    -- the entries are read and compared (32 cycles in the RTL, one here); capture waits, and an entry whose 4 KB
    -- page lies in the range becomes stale
    mark_entries(n, s.engine.page, marked_cover);
    n.engine.phase := MARK_END;
  case MARK_END:
    -- the last compare; mark_busy is still high, capture goes on
    n.engine.phase := WALK;
    n.engine.walk_slot := 0;
  case WALK:
    -- the array walks of both lanes and the position walk of both banks; ingress issues nothing, so the array walk
    -- is done in the first cycle, and the position walk takes one position of each bank a cycle and sees the wake-up
    -- written in its cycle
    alias i: s.engine.walk_slot do
      if i = 0 then
        for page: page_t do
          if n.rows[page].valid & overlaps(page, n.rows[page].large, s.engine.page) then
            walk_cleared_large := walk_cleared_large | page != s.engine.page;
            clear_row(n.rows[page]);
          end;
        end;
      end;
      for b: bank_t do
        if n.positions[b][i].state = READY
           & overlaps(n.positions[b][i].page, n.positions[b][i].large, s.engine.page) then
          walk_replayed := true;
          walk_replayed_large := walk_replayed_large | n.positions[b][i].page != s.engine.page;
          n.positions[b][i].state := REPLAY;
          n.positions[b][i].urgent := false;
          undefine n.positions[b][i].age;
          undefine n.positions[b][i].large;
        end;
      end;
      if i = SLOT_COUNT - 1 then
        -- every replay pending when the walks end is owed to the invalidation
        for b: bank_t do
          for j: slot_t do
            n.positions[b][j].owed := n.positions[b][j].state = REPLAY;
          end;
        end;
        n.engine.phase := SETTLE;
        undefine n.engine.walk_slot;
      else
        n.engine.walk_slot := i + 1;
      end;
    end;
  case SETTLE:
    -- no replay owed, no response selected before the invalidation, and an empty skid buffer (completions_waiting);
    -- release 1.3 waits only for the completions in the buffer that were taken before the acceptance
    completion_waits := !exists b: bank_t do exists i: slot_t do s.positions[b][i].owed end end
                        & exists b: bank_t do s.ports[b].response & !handshake[b] end;
    settle_waits_skid := skid_waits_settle(s);
    settle_skips_skid := settle_ends(s) & s.skid[0].valid;
    if settle_ends(s) then
      n.engine.phase := COMPLETE;
    end;
  case COMPLETE:
    -- inv_cpl_valid; inv_cpl_ready is always high, so the handshake is in this cycle, and from now on the host holds
    -- every copy it covered as dead
    complete_invalidation(n);
    lookup_at_completion := exists b: bank_t do exists i: slot_t do s.positions[b][i].state = LOOKUP end end;
    undefine n.engine;
    n.engine.phase := IDLE;
  end;
  if INVALIDATION_CYCLE_LIMIT > 0 & s.engine.phase != IDLE & s.engine.phase != COMPLETE then
    assert s.engine.cycles < INVALIDATION_CYCLE_LIMIT
      "inv_cpl_valid did not rise within INVALIDATION_CYCLE_LIMIT cycles of the acceptance";
    n.engine.cycles := s.engine.cycles + 1;
  end;
  cover marked_cover "a probe's entry turns stale";
  cover walk_replayed "position walk replays a ready position";
  cover INVALIDATION_CYCLE_LIMIT > 0 | completion_waits "invalidation completion waits for a stalled response";
  cover lookup_at_completion "replays still in lookup at the invalidation completion";
  cover SIZES = 0 | (!eco_rule() & SIZE_SETTLE_BUG = 0) | INVALIDATION_CYCLE_LIMIT > 0 | settle_waits_skid
    "the settle state waits for a completion in the skid buffer";
  cover SIZES = 0 | eco_rule() | SIZE_SETTLE_BUG = 1 | HOST_LATENCY > 0 | settle_skips_skid
    "the settle state ends while a completion waits in the skid buffer";
  cover SIZES = 0 | walk_replayed_large "the position walk replays a large translation of another page";
  cover SIZES = 0 | walk_cleared_large "the array walk clears a large translation of another page";
  cover SIZES = 0 | large_stored "a large translation is stored";

  -- the host changes the mapping as it sends the invalidation: every copy is doomed
  if invalidate != 0 & SIZES = 0 then
    alias page: n.engine.page do
    alias b: n.engine.page % 2 do
      if n.rows[page].valid then
        n.rows[page].age := DOOMED;
      end;
      if n.lanes[b].l2.valid & !n.lanes[b].l2.probe & n.lanes[b].l2.hit & n.lanes[b].l2.page = page then
        n.lanes[b].l2.age := DOOMED;
      end;
      for i: slot_t do
        if !isundefined(n.positions[b][i].age) & n.positions[b][i].page = page then
          n.positions[b][i].age := DOOMED;
        end;
      end;
      for e: entry_t do
        if n.entries[e].state != ENTRY_FREE & n.entries[e].page = page then
          if n.entries[e].state = SENT then
            n.entries[e].mapping_changed := true;
          else
            n.entries[e].age := DOOMED;
          end;
        end;
      end;
    end;
    end;
  end;

  -- sizes: the change dooms every copy that overlaps the range at its own size, a large one of any page included; a
  -- request sent before this cycle may be answered with the old mapping, of any size for the range's page and large
  -- for the other page, and a completion taken in this cycle may carry the old mapping
  if invalidate != 0 & SIZES = 1 then
    alias range: n.engine.page do
      for page: page_t do
        if n.rows[page].valid & overlaps(page, n.rows[page].large, range) then
          n.rows[page].age := DOOMED;
        end;
      end;
      for b: bank_t do
        if n.lanes[b].l2.valid & !n.lanes[b].l2.probe & n.lanes[b].l2.hit
           & overlaps(n.lanes[b].l2.page, n.lanes[b].l2.large, range) then
          n.lanes[b].l2.age := DOOMED;
        end;
        for i: slot_t do
          if !isundefined(n.positions[b][i].age) & overlaps(n.positions[b][i].page, n.positions[b][i].large, range) then
            n.positions[b][i].age := DOOMED;
          end;
        end;
      end;
      for k: 0..1 do
        if n.skid[k].valid & overlaps(n.entries[n.skid[k].entry].page, n.skid[k].large, range) then
          n.skid[k].age := DOOMED;
        end;
      end;
      for e: entry_t do
        if is_record(n.entries[e].state) then
          if overlaps(n.entries[e].page, n.entries[e].large, range) then
            n.entries[e].age := DOOMED;
          end;
        elsif s.entries[e].state = SENT & n.entries[e].state = SENT & !n.entries[e].answered then
          if n.entries[e].page = range then
            n.entries[e].mapping_changed := true;
          else
            n.entries[e].region_changed := true;
          end;
        end;
      end;
    end;
  end;

  -- released positions are free from the next cycle
  for b: bank_t do
    if handshake[b] then
      clear_position(n.positions[b][s.ports[b].response_slot]);
      for c: bank_t do
        for j: slot_t do
          n.positions[c][j].older_writes[b][s.ports[b].response_slot] := false;
        end;
      end;
    end;
  end;

  s := n;
end;

-- requester, host and invalidation source choose this cycle's inputs

-- the requester presents its requests first, then the rest of the cycle's inputs are
-- chosen and the clock ticks; this keeps the number of rules small

function requests_allowed(port0: request_t; port1: request_t): boolean;
begin
  if s.presented | (port0 = 0 & port1 = 0) then
    return false;
  end;
  -- ingress is ready unless a conflict or an invalidation holds it; a request for a
  -- bank without a free position is not taken
  if s.conflict | (s.engine.phase != IDLE & s.engine.phase != OPEN) then
    return false;
  end;
  if RELAXED_WRITES = 0
     & ((port0 != 0 & request_kind(port0) = RELAXED_WRITE) | (port1 != 0 & request_kind(port1) = RELAXED_WRITE)) then
    return false;
  end;
  if port0 != 0 then
    if s.requests_left = 0 | !free_slot_exists(request_bank(port0), false, 0) then
      return false;
    end;
  end;
  if port1 != 0 then
    if port0 != 0 then
      if s.requests_left < 2 then
        return false;
      end;
      if request_bank(port0) = request_bank(port1) then
        return free_slot_exists(request_bank(port1), true, lowest_free_slot(request_bank(port0), false, 0));
      end;
    end;
    return s.requests_left > 0 & free_slot_exists(request_bank(port1), false, 0);
  end;
  return true;
end;

function inputs_allowed(ready0: boolean; ready1: boolean; completion: completion_t;
                        invalidate: invalidate_t): boolean;
begin
  -- ready only matters with a response waiting
  if (!ready0 & !s.ports[0].response) | (!ready1 & !s.ports[1].response) then
    return false;
  end;
  if INVALIDATION_CYCLE_LIMIT > 0 & ((!ready0 & s.ports[0].response) | (!ready1 & s.ports[1].response)) then
    return false;
  end;
  -- a request that has waited for HOST_LATENCY cycles is answered in this cycle when the skid buffer has room
  if HOST_LATENCY > 0 & !(s.skid[0].valid & s.skid[1].valid)
     & exists e: entry_t do
         s.entries[e].state = SENT & !s.entries[e].answered & s.entries[e].latency = HOST_LATENCY
       end
     & (completion = 4 * ENTRY_COUNT
        | !(s.entries[completion % ENTRY_COUNT].state = SENT & !s.entries[completion % ENTRY_COUNT].answered
            & s.entries[completion % ENTRY_COUNT].latency = HOST_LATENCY)) then
    return false;
  end;
  if invalidate != 0 & (s.invalidations_left = 0 | s.engine.phase != IDLE) then
    return false;
  end;
  if completion = 4 * ENTRY_COUNT then
    return true;
  end;
  alias entry: s.entries[completion % ENTRY_COUNT] do
  alias old: (completion / ENTRY_COUNT) % 2 = 1 do
  alias large: completion >= 2 * ENTRY_COUNT do
    if entry.state != SENT then
      return false;
    end;
    if SIZES = 0 then
      return !large & (!old | entry.mapping_changed);
    end;
    -- ats_cpl_ready is low while the skid buffer is full, and the host answers each request once
    if entry.answered | (s.skid[0].valid & s.skid[1].valid) then
      return false;
    end;
    -- a request that raced the change may be answered from before it at any time, also after inv_cpl (a completion
    -- taken in the acceptance cycle, with the current mapping, is doomed by the change in that cycle and may have
    -- left the host before it too)
    return !old | entry.mapping_changed | entry.region_changed;
  end;
  end;
  end;
end;

ruleset port0: request_t; stream0: stream_t; port1: request_t; stream1: stream_t do
  rule "present requests"
    requests_allowed(port0, port1)
  ==>
  begin
    s.presented := true;
    s.presented0 := port0;
    s.presented1 := port1;
    if port0 != 0 then
      s.stream0 := stream0;
    end;
    if port1 != 0 then
      s.stream1 := stream1;
    end;
  end;
end;

-- completion: entry e with the current mapping, ENTRY_COUNT + e with the mapping from
-- before a change the request raced with, each plus 2 * ENTRY_COUNT for a large translation
-- (sizes only), 4 * ENTRY_COUNT for none
ruleset ready0: boolean; ready1: boolean; completion: completion_t; invalidate: invalidate_t do
  rule "clock"
    inputs_allowed(ready0, ready1, completion, invalidate)
  ==>
  var
    port0: request_t;
    port1: request_t;
    stream0: stream_t;
    stream1: stream_t;
  begin
    port0 := 0;
    port1 := 0;
    if s.presented then
      port0 := s.presented0;
      port1 := s.presented1;
    end;
    -- an idle port's stream is never read
    if port0 != 0 then
      stream0 := s.stream0;
    end;
    if port1 != 0 then
      stream1 := s.stream1;
    end;
    s.presented := false;
    undefine s.presented0;
    undefine s.presented1;
    undefine s.stream0;
    undefine s.stream1;
    if completion = 4 * ENTRY_COUNT then
      cycle(port0, stream0, port1, stream1, ready0, ready1, ENTRY_COUNT, false, false, invalidate);
    else
      cycle(port0, stream0, port1, stream1, ready0, ready1, completion % ENTRY_COUNT,
            (completion / ENTRY_COUNT) % 2 = 1, completion >= 2 * ENTRY_COUNT, invalidate);
    end;
  end;
end;

procedure reset();
begin
  undefine s;
  for b: bank_t do
    for i: slot_t do
      clear_position(s.positions[b][i]);
    end;
    s.lanes[b].waiting := false;
    clear_stage(s.lanes[b].i1);
    clear_stage(s.lanes[b].l1);
    clear_result(s.lanes[b].l2);
    s.lanes[b].allocated := false;
    s.ports[b].selected := false;
    s.ports[b].response := false;
    s.decided[b].valid := false;
    s.probes[b].valid := false;
  end;
  for page: page_t do
    clear_row(s.rows[page]);
  end;
  for e: entry_t do
    clear_entry(s.entries[e]);
  end;
  for k: 0..1 do
    s.skid[k].valid := false;
  end;
  for stream: stream_t do
    s.tail_valid[stream] := false;
    s.history_valid[stream] := false;
    s.enabled[stream] := false;
  end;
  s.enable_changes_left := ENABLE_CHANGES;
  s.conflict := false;
  s.presented := false;
  s.engine.phase := IDLE;
  s.requests_left := REQUEST_LIMIT;
  s.invalidations_left := INVALIDATION_LIMIT;
end;

startstate "reset"
begin
  reset();
end;

-- the ring's enable of a stream reaches the main domain between two cycles
ruleset stream: stream_t do
  rule "prefetch enable changes"
    PREFETCH = 1 & s.enable_changes_left > 0 & !s.presented
  ==>
  begin
    s.enabled[stream] := !s.enabled[stream];
    s.enable_changes_left := s.enable_changes_left - 1;
  end;
end;

-- deadlock: once the requester and the host have sent all they may, the block must be
-- able to answer everything; a state whose only moves change nothing is reported
rule "all answered, start again"
  s.requests_left = 0 & s.invalidations_left = 0 & s.engine.phase = IDLE & pipeline_empty(s)
  & forall b: bank_t do forall i: slot_t do s.positions[b][i].state = POSITION_FREE end end
  & forall b: bank_t do !s.probes[b].valid & !s.decided[b].valid end
  & forall e: entry_t do s.entries[e].state = ENTRY_FREE end
  & forall k: 0..1 do !s.skid[k].valid end
==>
begin
  reset();
end;

-- ownership

invariant "one live miss entry per key and asked permissions"
  forall a: entry_t do forall b: entry_t do
    a = b | s.entries[a].state = ENTRY_FREE | s.entries[b].state = ENTRY_FREE
    | s.entries[a].stale | s.entries[b].stale
    | s.entries[a].page != s.entries[b].page | s.entries[a].asked_write != s.entries[b].asked_write
  end end;

invariant "a waiter refers to a live entry of its own page"
  forall b: bank_t do forall i: slot_t do
    s.positions[b][i].state != WAITING
    | (s.entries[s.positions[b][i].entry].state != ENTRY_FREE
       & s.entries[s.positions[b][i].entry].page = s.positions[b][i].page)
  end end;

-- prefetch

invariant "a probe's entry has no waiter of its own: every waiter merged into it"
  PREFETCH = 0
  | forall b: bank_t do forall i: slot_t do
      s.positions[b][i].state != WAITING | !s.entries[s.positions[b][i].entry].by_probe
      | !s.positions[b][i].allocated
    end end;

invariant "no probe and no probe's entry while prefetch has never been enabled"
  PREFETCH = 0 | ENABLE_CHANGES > 1 | exists stream: stream_t do s.enabled[stream] end
  | (forall b: bank_t do
       !s.probes[b].valid & s.lanes[b].i1.kind != PROBE & s.lanes[b].l1.kind != PROBE
       & !(s.lanes[b].l2.valid & s.lanes[b].l2.probe)
     end
     & forall e: entry_t do s.entries[e].state = ENTRY_FREE | !s.entries[e].by_probe end);

-- order

invariant "a link names an older unreleased write of the same stream"
  forall b: bank_t do forall i: slot_t do
    s.positions[b][i].state = POSITION_FREE | !s.positions[b][i].linked
    | (s.positions[s.positions[b][i].link.bank][s.positions[b][i].link.slot].state != POSITION_FREE
       & is_write(s.positions[s.positions[b][i].link.bank][s.positions[b][i].link.slot].kind)
       & s.positions[s.positions[b][i].link.bank][s.positions[b][i].link.slot].stream = s.positions[b][i].stream
       & s.positions[b][i].older_writes[s.positions[b][i].link.bank][s.positions[b][i].link.slot])
  end end;

invariant "a position in lookup or later with an older unreleased write is linked"
  forall b: bank_t do forall i: slot_t do
    s.positions[b][i].state = POSITION_FREE | s.positions[b][i].state = ACCEPTED | s.positions[b][i].linked
    | !exists c: bank_t do exists j: slot_t do s.positions[b][i].older_writes[c][j] end end
  end end;

invariant "a passed position's linked writes are all selected on its port"
  forall b: bank_t do forall i: slot_t do
    s.positions[b][i].state = POSITION_FREE | !s.positions[b][i].linked | !s.positions[b][i].passed
    | chain_selected(s, b, i)
  end end;

-- data

invariant "no row holds a translation that a completed invalidation covered"
  forall page: page_t do !s.rows[page].valid | s.rows[page].age != DEAD end;
