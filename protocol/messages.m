const
  STREAM_COUNT: 1;
  PAGE_COUNT: 2;
  MODE_COUNT: 2;
  ENTRY_COUNT: 2;
  POSITION_COUNT: 3;
  REQUEST_LIMIT: 3;
  INVALIDATION_LIMIT: 1;

  -- broken variants, each 0 here; run.sh --bug NAME sets one to 1
  MERGE_BUG: 0;
  PIN_BUG: 0;
  STALE_WAKE_BUG: 0;
  TAG_BUG: 0;

type
  stream_t: scalarset(STREAM_COUNT);
  position_t: scalarset(POSITION_COUNT);
  page_t: scalarset(PAGE_COUNT);
  mode_t: scalarset(MODE_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  request_count_t: 0..REQUEST_LIMIT;
  invalidation_count_t: 0..INVALIDATION_LIMIT;

  kind_t: enum { READ, WRITE, RELAXED_WRITE };
  age_t: enum { FRESH, DOOMED, DEAD };
  ats_status_t: enum { SUCCESS, UNSUPPORTED, COMPLETER_ABORT, RESERVED };
  response_status_t: enum { TRANSLATED, DENIED, FAILED };
  position_state_t: enum { POSITION_FREE, WAITING, REPLAY, READY, SELECTED };
  entry_state_t: enum { ENTRY_FREE, SENT, CAPTURED };
  phase_t: enum { IDLE, FINISH };

  row_t: record
    valid: boolean;
    write: boolean;
    asked_write: boolean;
    age: age_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    stale: boolean;
    page: page_t;
    mode: mode_t;
    asked_write: boolean;
    success: boolean;
    mode_ok: boolean;
    write: boolean;
    age: age_t;
  end;

  -- mapping_changed notes that the host changed the page's mapping while the
  -- request was outstanding, so the completion may carry either mapping
  ats_request_t: record
    valid: boolean;
    mapping_changed: boolean;
  end;

  -- older_writes is the checker's own record of the order, not design state
  position_record_t: record
    state: position_state_t;
    stream: stream_t;
    page: page_t;
    mode: mode_t;
    kind: kind_t;
    linked: boolean;
    link: position_t;
    entry: entry_t;
    translated: boolean;
    age: age_t;
    owed: boolean;
    older_writes: array [position_t] of boolean;
  end;

  tail_t: record
    valid: boolean;
    position: position_t;
  end;

  engine_t: record
    phase: phase_t;
    page: page_t;
  end;

var
  positions: array [position_t] of position_record_t;
  tails: array [stream_t] of tail_t;
  entries: array [entry_t] of entry_record_t;
  rows: array [page_t] of array [mode_t] of row_t;
  ats_requests: array [entry_t] of ats_request_t;
  engine: engine_t;
  requests_left: request_count_t;
  invalidations_left: invalidation_count_t;

-- functions

function is_write(kind: kind_t): boolean;
begin
  return kind != READ;
end;

function is_held(p: position_t): boolean;
begin
  return positions[p].linked & positions[p].kind != RELAXED_WRITE;
end;

function unreleased(p: position_t): boolean;
begin
  return positions[p].state != POSITION_FREE;
end;

procedure clear_row(page: page_t; mode: mode_t);
begin
  rows[page][mode].valid := false;
  undefine rows[page][mode].write;
  undefine rows[page][mode].asked_write;
  undefine rows[page][mode].age;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := ENTRY_FREE;
end;

procedure free_position(p: position_t);
begin
  undefine positions[p];
  positions[p].state := POSITION_FREE;
  positions[p].owed := false;
  for q: position_t do
    positions[p].older_writes[q] := false;
  end;
end;

function entry_referenced(e: entry_t): boolean;
begin
  if PIN_BUG = 1 then
    return exists p: position_t do
      (positions[p].state = WAITING | positions[p].state = READY | positions[p].state = SELECTED)
      & !isundefined(positions[p].entry) & positions[p].entry = e
    end;
  end;
  return exists p: position_t do
    positions[p].state = WAITING & positions[p].entry = e
  end;
end;

procedure free_entry_if_unused(e: entry_t);
begin
  if entries[e].state = CAPTURED & !entry_referenced(e) then
    free_entry(e);
  end;
end;

-- a translation reaches a position, from a row or from a miss entry

procedure deliver(p: position_t; status: response_status_t; age: age_t;
                  success: boolean; mode_ok: boolean; write: boolean; asked_write: boolean);
begin
  alias position: positions[p] do
    switch status
    case TRANSLATED:
      assert success & mode_ok & (!is_write(position.kind) | write)
        "translated without the mode or permission asked";
    case DENIED:
      cover !mode_ok "denied by a completion for the other mode";
      cover mode_ok "write denied";
      assert success & (!mode_ok | (is_write(position.kind) & !write))
        "denied by a translation that grants the request";
      assert !is_write(position.kind) | asked_write
        "write denied by a translation that never asked for write";
    case FAILED:
      cover true "failed completion";
      assert !success "failure reported for a successful completion";
    end;
    position.state := READY;
    position.translated := status = TRANSLATED;
    position.age := age;
    if PIN_BUG = 0 then
      undefine position.entry;
    end;
  end;
end;

function outcome(kind: kind_t; success: boolean; mode_ok: boolean; write: boolean): response_status_t;
begin
  if !success then
    return FAILED;
  end;
  if !mode_ok then
    return DENIED;
  end;
  if is_write(kind) & !write then
    return DENIED;
  end;
  return TRANSLATED;
end;

-- lookup of a new or replayed request

function asks_write(page: page_t; mode: mode_t; kind: kind_t): boolean;
begin
  return is_write(kind) & !(rows[page][mode].valid & rows[page][mode].write);
end;

function misses(page: page_t; mode: mode_t; kind: kind_t): boolean;
begin
  alias row: rows[page][mode] do
    return !row.valid | (is_write(kind) & !row.write & !row.asked_write);
  end;
end;

function merges_into(e: entry_t; page: page_t; mode: mode_t; asked_write: boolean): boolean;
begin
  return entries[e].state != ENTRY_FREE & !entries[e].stale
         & entries[e].page = page & entries[e].mode = mode
         & (entries[e].asked_write | !asked_write | MERGE_BUG = 1);
end;

-- the miss file's choice: any entry that can merge, else any free entry; the
-- specification's lowest index is one of these
function entry_choice_ok(e: entry_t; page: page_t; mode: mode_t; kind: kind_t): boolean;
var
  asked_write: boolean;
begin
  if !misses(page, mode, kind) then
    return true;
  end;
  asked_write := asks_write(page, mode, kind);
  if exists f: entry_t do merges_into(f, page, mode, asked_write) end then
    return merges_into(e, page, mode, asked_write);
  end;
  if exists f: entry_t do entries[f].state = ENTRY_FREE end then
    return entries[e].state = ENTRY_FREE;
  end;
  return true;
end;

procedure lookup(p: position_t; e: entry_t);
var
  asked_write: boolean;
begin
  alias position: positions[p] do
  alias row: rows[position.page][position.mode] do
    if !misses(position.page, position.mode, position.kind) then
      if !is_write(position.kind) | row.write then
        deliver(p, TRANSLATED, row.age, true, true, row.write, row.asked_write);
      else
        deliver(p, DENIED, row.age, true, true, row.write, row.asked_write);
      end;
      return;
    end;

    asked_write := asks_write(position.page, position.mode, position.kind);
    if merges_into(e, position.page, position.mode, asked_write) then
      cover entries[e].state = CAPTURED "merge into an entry whose waiters are being written";
      cover asked_write & row.valid "write upgrade merges";
      position.state := WAITING;
      position.entry := e;
      return;
    end;
    if entries[e].state != ENTRY_FREE then
      -- no entry to merge into and none free
      cover true "miss finds no free entry";
      position.state := REPLAY;
      return;
    end;

    assert !ats_requests[e].valid "ATS tag reused while its request is outstanding";
    entries[e].state := SENT;
    entries[e].stale := false;
    entries[e].page := position.page;
    entries[e].mode := position.mode;
    entries[e].asked_write := asked_write;
    ats_requests[e].valid := true;
    ats_requests[e].mapping_changed := false;
    position.state := WAITING;
    position.entry := e;
  end;
  end;
end;

-- requester

ruleset p: position_t; s: stream_t; page: page_t; mode: mode_t; kind: kind_t; e: entry_t do
  rule "accept request"
    requests_left > 0 & engine.phase = IDLE & positions[p].state = POSITION_FREE
    & entry_choice_ok(e, page, mode, kind)
  ==>
  begin
    requests_left := requests_left - 1;
    alias position: positions[p] do
      position.stream := s;
      position.page := page;
      position.mode := mode;
      position.kind := kind;
      position.linked := tails[s].valid;
      if tails[s].valid then
        position.link := tails[s].position;
      end;
      for q: position_t do
        position.older_writes[q] := q != p & unreleased(q) & positions[q].stream = s
                                    & is_write(positions[q].kind);
      end;
      if is_write(kind) then
        tails[s].valid := true;
        tails[s].position := p;
      end;
    end;
    lookup(p, e);
  end;
end;

ruleset p: position_t do
  rule "response handshake"
    positions[p].state = SELECTED
  ==>
  var
    e: entry_t;
  begin
    alias position: positions[p] do
      cover position.kind = RELAXED_WRITE & exists q: position_t do position.older_writes[q] end
        "relaxed write passes an older write";
      cover engine.phase = FINISH "response selected before an invalidation taken while it waits";
      if position.kind != RELAXED_WRITE then
        for q: position_t do
          assert !position.older_writes[q] "response passed an older unreleased write of its stream";
        end;
      end;
      assert !position.translated | position.age != DEAD
        "response carries a translation that a completed invalidation covered";

      if is_write(position.kind) then
        for q: position_t do
          if positions[q].state != POSITION_FREE & positions[q].linked & positions[q].link = p then
            positions[q].linked := position.linked;
            if position.linked then
              positions[q].link := position.link;
            else
              undefine positions[q].link;
            end;
          end;
        end;
        if tails[position.stream].valid & tails[position.stream].position = p then
          tails[position.stream].valid := position.linked;
          if position.linked then
            tails[position.stream].position := position.link;
          else
            undefine tails[position.stream].position;
          end;
        end;
      end;
    end;

    for q: position_t do
      positions[q].older_writes[p] := false;
    end;

    if PIN_BUG = 1 & !isundefined(positions[p].entry) then
      e := positions[p].entry;
      free_position(p);
      free_entry_if_unused(e);
    else
      free_position(p);
    end;
  end;
end;

-- release selection, one response register per port (port = page here)

ruleset p: position_t do
  rule "select for release"
    positions[p].state = READY & engine.phase = IDLE & !is_held(p)
    & !exists q: position_t do
        positions[q].state = SELECTED & positions[q].page = positions[p].page
      end
  ==>
  begin
    positions[p].state := SELECTED;
  end;
end;

ruleset p: position_t; e: entry_t do
  rule "replay re-enters lookup"
    positions[p].state = REPLAY
    & entry_choice_ok(e, positions[p].page, positions[p].mode, positions[p].kind)
  ==>
  begin
    undefine positions[p].translated;
    undefine positions[p].age;
    positions[p].owed := false;
    lookup(p, e);
  end;
end;

-- ATS host and completion, every status; old picks the mapping from before a change

ruleset e: entry_t; status: ats_status_t; other_mode: boolean; write: boolean; old: boolean do
  rule "ATS completion"
    ats_requests[e].valid
    & (status = SUCCESS | !other_mode) & ((status = SUCCESS & !other_mode) | !write)
    & (!old | ats_requests[e].mapping_changed)
  ==>
  var
    success: boolean;
    mode_ok: boolean;
    age: age_t;
  begin
    alias entry: entries[e] do
      if entry.state != SENT then
        error "ATS completion for an entry that is not waiting for one";
      end;
      if !old then
        age := FRESH;
      elsif engine.phase = FINISH then
        age := DOOMED;
      else
        age := DEAD;
      end;

      if entry.stale then
        cover true "stale entry absorbs its completion";
        cover old "completion with the mapping from before the change";
        for p: position_t do
          if positions[p].state = WAITING & positions[p].entry = e then
            positions[p].state := REPLAY;
            undefine positions[p].entry;
          end;
        end;
        free_entry(e);
      else
        success := status = SUCCESS;
        mode_ok := !other_mode;
        entry.state := CAPTURED;
        entry.success := success;
        entry.mode_ok := mode_ok;
        entry.write := write;
        entry.age := age;
        if success & mode_ok then
          alias row: rows[entry.page][entry.mode] do
            row.valid := true;
            row.write := write;
            row.asked_write := entry.asked_write | write;
            row.age := age;
          end;
        end;
        free_entry_if_unused(e);
      end;
    end;
    undefine ats_requests[e];
    ats_requests[e].valid := false;
  end;
end;

-- wake-up writes one waiter at a time

ruleset p: position_t do
  rule "wake waiter"
    positions[p].state = WAITING & entries[positions[p].entry].state = CAPTURED
  ==>
  var
    e: entry_t;
  begin
    e := positions[p].entry;
    alias entry: entries[e] do
      assert entry.page = positions[p].page & entry.mode = positions[p].mode
        "waiter woken by an entry of another key";
      if entry.stale & STALE_WAKE_BUG = 0 then
        positions[p].state := REPLAY;
        cover true "waiter of an entry that turned stale replays at wake-up";
        undefine positions[p].entry;
      else
        deliver(p, outcome(positions[p].kind, entry.success, entry.mode_ok, entry.write),
                entry.age, entry.success, entry.mode_ok, entry.write, entry.asked_write);
      end;
    end;
    free_entry_if_unused(e);
  end;
end;

-- invalidation: the host changes the mapping and sends the request, which the engine
-- takes at once when idle; the model's lookups are atomic, so the drain is empty and
-- stale marking, the array walk and the position walk follow in one step

ruleset page: page_t do
  rule "invalidation"
    invalidations_left > 0 & engine.phase = IDLE
  ==>
  var
    pinned: entry_t;
  begin
    invalidations_left := invalidations_left - 1;

    -- host side
    for e: entry_t do
      if ats_requests[e].valid & entries[e].page = page then
        ats_requests[e].mapping_changed := true;
      end;
      if entries[e].state = CAPTURED & entries[e].page = page then
        entries[e].age := DOOMED;
      end;
    end;
    for p: position_t do
      if (positions[p].state = READY | positions[p].state = SELECTED) & positions[p].page = page then
        positions[p].age := DOOMED;
      end;
    end;

    -- stale marking
    for e: entry_t do
      if entries[e].state != ENTRY_FREE & entries[e].page = page then
        entries[e].stale := true;
        if TAG_BUG = 1 & entries[e].state = SENT then
          for p: position_t do
            if positions[p].state = WAITING & positions[p].entry = e then
              positions[p].state := REPLAY;
              undefine positions[p].entry;
            end;
          end;
          free_entry(e);
        end;
      end;
    end;

    -- array walk
    for mode: mode_t do
      clear_row(page, mode);
    end;

    -- position walk: translated positions not yet selected; a fault carries no translation
    for p: position_t do
      if positions[p].state = READY & positions[p].translated & positions[p].page = page then
        positions[p].state := REPLAY;
        undefine positions[p].translated;
        undefine positions[p].age;
        if PIN_BUG = 1 & !isundefined(positions[p].entry) then
          pinned := positions[p].entry;
          undefine positions[p].entry;
          free_entry_if_unused(pinned);
        end;
      end;
    end;

    -- every replay pending when the walks end is owed to the invalidation
    for p: position_t do
      positions[p].owed := positions[p].state = REPLAY;
    end;

    engine.phase := FINISH;
    engine.page := page;
  end;
end;

-- completion once every owed replay has re-entered lookup, whatever it found there, and
-- every response selected before the invalidation has been taken; the host then holds
-- every copy it covered as dead
rule "invalidation completion"
  engine.phase = FINISH
  & !exists p: position_t do positions[p].owed | positions[p].state = SELECTED end
==>
begin
  for e: entry_t do
    if entries[e].state = CAPTURED & entries[e].age = DOOMED then
      entries[e].age := DEAD;
    end;
  end;
  for p: position_t do
    if (positions[p].state = READY | positions[p].state = SELECTED) & positions[p].age = DOOMED then
      positions[p].age := DEAD;
    end;
  end;
  undefine engine;
  engine.phase := IDLE;
end;

procedure reset();
begin
  for p: position_t do
    free_position(p);
  end;
  for s: stream_t do
    undefine tails[s];
    tails[s].valid := false;
  end;
  for e: entry_t do
    free_entry(e);
    undefine ats_requests[e];
    ats_requests[e].valid := false;
  end;
  for page: page_t do
    for mode: mode_t do
      clear_row(page, mode);
    end;
  end;
  undefine engine;
  engine.phase := IDLE;
  requests_left := REQUEST_LIMIT;
  invalidations_left := INVALIDATION_LIMIT;
end;

startstate "reset"
begin
  reset();
end;

-- deadlock: once the requester and the host have sent all they may, the block must be
-- able to answer everything; a state whose only moves change nothing is reported
rule "all answered, start again"
  requests_left = 0 & invalidations_left = 0 & engine.phase = IDLE
  & forall p: position_t do positions[p].state = POSITION_FREE end
  & forall e: entry_t do entries[e].state = ENTRY_FREE end
==>
begin
  reset();
end;

-- ownership

invariant "one live miss entry per key and asked permissions"
  forall a: entry_t do forall b: entry_t do
    a = b | entries[a].state = ENTRY_FREE | entries[b].state = ENTRY_FREE
    | entries[a].stale | entries[b].stale
    | entries[a].page != entries[b].page | entries[a].mode != entries[b].mode
    | entries[a].asked_write != entries[b].asked_write
  end end;

invariant "an ATS tag in flight belongs to the entry that sent it"
  forall e: entry_t do
    !ats_requests[e].valid | entries[e].state = SENT
  end;

invariant "a waiter refers to a live entry of its own key"
  forall p: position_t do
    positions[p].state != WAITING
    | (entries[positions[p].entry].state != ENTRY_FREE
       & entries[positions[p].entry].page = positions[p].page
       & entries[positions[p].entry].mode = positions[p].mode)
  end;

-- order

invariant "a link names an older unreleased write of the same stream"
  forall p: position_t do
    positions[p].state = POSITION_FREE | !positions[p].linked
    | (positions[positions[p].link].state != POSITION_FREE
       & is_write(positions[positions[p].link].kind)
       & positions[positions[p].link].stream = positions[p].stream
       & positions[p].older_writes[positions[p].link])
  end;

invariant "a stream with an older unreleased write is linked"
  forall p: position_t do
    positions[p].state = POSITION_FREE | positions[p].linked
    | !exists q: position_t do positions[p].older_writes[q] end
  end;

-- data

invariant "no row holds a translation that a completed invalidation covered"
  forall page: page_t do forall mode: mode_t do
    !rows[page][mode].valid | rows[page][mode].age != DEAD
  end end;

