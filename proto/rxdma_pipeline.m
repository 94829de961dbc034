-- Core pipeline of rxdma as built, one rule firing per core clock cycle

const
  EXCHANGES: 3;
  LINES: 3;
  WAYS: 2;
  BANKS: 3;
  TAGS: 2;
  DATA_FRAMES: 3;
  CONFIG_WRITES: 0;
  ENTRIES: 4;
  LINE_ENTRIES: 4;
  FIRST_INDEX: 2;
  MAX_STEPS: 2;
  SPACING: 4;
  PREFETCH: 1;
  SKIP: 0;
  -- frames may end on the last byte of their entry
  ENDS: 0;
  AHEAD_DEPTH: 5;
  AHEAD_REACH: 5;
  -- lines of exchanges 1 and 2 resident at reset
  WARM: 0;

  -- planted faults, all 0 for the real run
  FAULT_NO_STALE_FIX: 0;
  FAULT_NO_PARK_BEHIND: 0;
  FAULT_TAG_WRITE_UNGUARDED: 0;
  FAULT_NO_WALK_PIN: 0;
  FAULT_NO_WRITE_BACK_MUX: 0;
  FAULT_HELD_STORED_CURSOR: 0;
  FAULT_REPLAY_WAITS_FOR_CONFIG: 0;
  FAULT_KEPT_VERIFIED: 0;
  FAULT_AHEAD_NOT_STALE: 0;
  FAULT_WINDOW_KEPT: 0;
  FAULT_READ_PAST_LAST: 0;
  FAULT_READ_PAST_MISS: 0;
  FAULT_PROBE_IGNORES_DROPPED: 0;
  FAULT_LEAD_KEPT_ON_END: 0;
  FAULT_LEAD_NOT_FLAGGED: 0;
  FAULT_FORWARD_KEEPS_HIT: 0;
  FAULT_BYPASS_ANY_OFFSET: 0;
  FAULT_PASS_LAST: 0;
  FAULT_QUEUE_PINS_WHILE_HELD: 0;
  FAULT_CURSOR_STAYS: 0;
  FAULT_HEAD_KEPT_ANY: 0;
  FAULT_ADVANCED_KEPT: 0;
  FAULT_SAVE_SAME_EXCHANGE: 0;

type
  exchange_t: 0..EXCHANGES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  bank_t: 0..BANKS-1;
  rank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  step_t: 0..MAX_STEPS;
  skip_t: 0..2;
  count_t: 0..DATA_FRAMES;
  generation_t: 0..CONFIG_WRITES;
  stage_t: 1..6;
  place_t: 0..1;
  index_t: 0..LINE_ENTRIES-1;
  -- an entry's identity, line * LINE_ENTRIES + index within the line
  data_t: 0..LINES*LINE_ENTRIES-1;
  -- entry of a read, which a read ahead may place past the SGL end
  position_t: 0..ENTRIES+AHEAD_DEPTH-1;
  depth_t: 0..AHEAD_DEPTH;
  window_place_t: 0..AHEAD_DEPTH-1;

  context_t: record
    cursor: entry_t;
    generation: generation_t;
    in_error: boolean;
  end;

  -- arrival-order translation, the outcome every frame is held to
  reference_t: record
    cursor: entry_t;
    ended: boolean;
    generation: generation_t;
    arrived: count_t;
    done: count_t;
  end;

  -- first is the entry that holds the frame's first byte, steps the entry
  -- boundaries that its payload crosses after it. A frame with skip n starts
  -- at the first byte of the n-th entry after its exchange's cursor. A frame
  -- with at_end ends on the last byte of its entry, which never has LAST.
  frame_t: record
    exchange: exchange_t;
    seq: count_t;
    generation: generation_t;
    first: entry_t;
    steps: step_t;
    skip: skip_t;
    at_end: boolean;
  end;

  user_t: enum { USER_LIVE, USER_REPLAY, USER_SEEK, USER_ENTRY, USER_AHEAD, USER_LEAD,
                 USER_PREFETCH };

  slot_t: record
    valid: boolean;
    user: user_t;
    frame: frame_t;
    home: bank_t;
    context: context_t;
    stale: boolean;
    line: line_t;
    entry: position_t;
    hit: boolean;
    way: way_t;
    data: data_t;
  end;

  pipe_t: array [stage_t] of slot_t;
  queue_t: array [place_t] of slot_t;

  cursor_register_t: record
    valid: boolean;
    exchange: exchange_t;
    context: context_t;
  end;

  walk_state_t: enum { WALK_IDLE, WALK_READ, WALK_CHECK, WALK_SLOT, WALK_RESULT,
                       WALK_ACTIVATE, WALK_ENTER, WALK_EMIT, WALK_EMPTY, WALK_STEP,
                       WALK_WRITE_BACK, WALK_PARK };
  walk_kind_t: enum { KIND_LIVE, KIND_REPLAY, KIND_HELD };

  walk_t: record
    state: walk_state_t;
    kind: walk_kind_t;
    frame: frame_t;
    home: bank_t;
    context: context_t;
    fresh: context_t;
    moved: step_t;
    started: boolean;
    holding: boolean;
    way: way_t;
    line: line_t;
    data: data_t;
    seek: boolean;
    verified: boolean;
    kept: boolean;
    continues: boolean;
    lookup_hit: boolean;
    lookup_cursor: entry_t;
    lookup_way: way_t;
    lookup_data: data_t;
    ran_past: boolean;
    bank: bank_t;
    behind: boolean;
    taken: boolean;
    advanced: boolean;
    saved: boolean;
  end;

  -- Entries after the cursor, read with a tag compare and taken in order.
  -- Results return in order, so counts tell a read of the window (flight)
  -- from one of a dropped window (skip). The lead reads that the window took
  -- at its frame's choice are counted in flight and again in lead, because
  -- they return on their own result flag.
  ahead_entry_t: record
    way: way_t;
    data: data_t;
  end;

  ahead_t: record
    count: depth_t;
    flight: depth_t;
    skip: depth_t;
    lead: depth_t;
    lead_line: boolean;
    tried: boolean;
    entries: array [window_place_t] of ahead_entry_t;
  end;

  -- the window's head in this cycle, and what the walk did with it
  offer_t: record
    valid: boolean;
    way: way_t;
    data: data_t;
    taken: boolean;
    probe: boolean;
  end;

  -- entry of the last cursor, kept between frames without a pin. taken:
  -- the walk took it from the window, so it is still in its buffer place.
  kept_t: record
    valid: boolean;
    way: way_t;
    data: data_t;
    taken: boolean;
  end;

  -- The cursor's own entry, kept in a buffer place for the exchange of the
  -- frame that left when another frame drops the window. pending: the read
  -- is still in flight and is the first result after the choice. The place
  -- itself is not modelled, so no later write into it ends the entry.
  saved_t: record
    valid: boolean;
    pending: boolean;
    exchange: exchange_t;
    way: way_t;
    data: data_t;
  end;

  held_t: record
    valid: boolean;
    frame: frame_t;
    context: context_t;
    started: boolean;
    for_line: boolean;
    line: line_t;
    installed: boolean;
    way: way_t;
    retry: boolean;
  end;

  record_state_t: enum { RECORD_FREE, RECORD_PARKING, RECORD_BEHIND, RECORD_WAITING,
                         RECORD_READY, RECORD_REPLAYING, RECORD_CANCELLED };

  park_t: record
    state: record_state_t;
    rank: rank_t;
    frame: frame_t;
    line: line_t;
    linked: boolean;
    installed: boolean;
    way: way_t;
  end;

  -- the line whose entries each bank pair holds
  cache_way_t: record
    valid: boolean;
    line: line_t;
    filled: array [place_t] of line_t;
  end;

  tag_state_t: enum { TAG_FREE, TAG_SENT, TAG_TAKEN };

  fetch_t: record
    state: tag_state_t;
    line: line_t;
  end;

  fill_state_t: enum { FILL_IDLE, FILL_ASK, FILL_WAIT, FILL_PROBE, FILL_CHOOSE,
                       FILL_INVALIDATE, FILL_DATA0, FILL_DATA1, FILL_ASK_TAG,
                       FILL_WAIT_TAG, FILL_VALIDATE, FILL_HELD };

  fill_t: record
    state: fill_state_t;
    tag: tag_t;
    way: way_t;
    from_buffer: boolean;
  end;

  buffer_t: record
    valid: boolean;
    tag: tag_t;
  end;

  config_t: record
    pending: boolean;
    exchange: exchange_t;
  end;

  prefetch_t: record
    valid: boolean;
    line: line_t;
  end;

  enter_t: enum { ENTER_NONE, ENTER_DATA, ENTER_CONFIG };

  -- TAGS: no completion, TAGS+1: a held or buffered line tries its window again
  fill_input_t: 0..TAGS+1;

var
  pipe: pipe_t;
  queue: queue_t;
  queue_replay: slot_t;
  since: 1..SPACING;
  context: array [exchange_t] of context_t;
  write_back: cursor_register_t;
  last: cursor_register_t;
  walk: walk_t;
  ahead: ahead_t;
  kept: kept_t;
  advanced: boolean;
  saved: saved_t;
  held: held_t;
  park: array [bank_t] of park_t;
  cache: array [way_t] of cache_way_t;
  last_victim: way_t;
  fetch: array [tag_t] of fetch_t;
  fill: fill_t;
  stall: boolean;
  buffer: buffer_t;
  prefetch: prefetch_t;
  config: config_t;
  reference: array [exchange_t] of reference_t;
  offered: count_t;
  configs: 0..CONFIG_WRITES;
  intake_open: boolean;
  first_kept: boolean;

-- SGL layout: every line in one set. An exchange's list starts at index 2 of
-- its own line, so the walk leaves that line after two entries and a lookup
-- in the next line gets up to three lead reads.

function line_index(e: position_t): index_t;
begin
  return (FIRST_INDEX + e) % LINE_ENTRIES;
end;

function line_end(e: position_t): boolean;
begin
  return line_index(e) = LINE_ENTRIES - 1;
end;

function sgl_line(x: exchange_t; e: position_t): line_t;
begin
  return (x + (FIRST_INDEX + e) / LINE_ENTRIES) % LINES;
end;

function entry_data(l: line_t; e: position_t): data_t;
begin
  return l * LINE_ENTRIES + line_index(e);
end;

function resident(l: line_t): boolean;
begin
  return exists w: way_t do cache[w].valid & cache[w].line = l endexists;
end;

function requested(l: line_t): boolean;
begin
  return exists t: tag_t do fetch[t].state != TAG_FREE & fetch[t].line = l endexists;
end;

procedure request_line(l: line_t);
begin
  if requested(l) then
    return;
  endif;
  for t: tag_t do
    if fetch[t].state = TAG_FREE then
      fetch[t].state := TAG_SENT;
      fetch[t].line := l;
      return;
    endif;
  endfor;
end;

-- pins, compared by way because every line falls in one set

function pinned_by(w: way_t; queued: boolean): boolean;
begin
  for s: stage_t do
    if s >= 5 & pipe[s].valid then
      if pipe[s].user != USER_PREFETCH & pipe[s].hit & pipe[s].way = w then
        return true;
      endif;
    endif;
  endfor;
  for p: place_t do
    if queued & queue[p].valid & (!held.valid | FAULT_QUEUE_PINS_WHILE_HELD = 1) then
      if queue[p].hit & queue[p].way = w then
        return true;
      endif;
    endif;
  endfor;
  if queue_replay.valid then
    if queue_replay.hit & queue_replay.way = w then
      return true;
    endif;
  endif;
  if walk.state != WALK_IDLE & FAULT_NO_WALK_PIN = 0 then
    if walk.holding & walk.way = w then
      return true;
    endif;
  endif;
  for b: bank_t do
    if park[b].state = RECORD_READY | park[b].state = RECORD_REPLAYING then
      if park[b].installed & park[b].way = w then
        return true;
      endif;
    endif;
  endfor;
  if held.valid & held.for_line then
    if held.installed & held.way = w then
      return true;
    endif;
  endif;
  return false;
end;

function pinned(w: way_t): boolean;
begin
  return pinned_by(w, true);
end;

function victim_exists(): boolean;
begin
  return exists w: way_t do !cache[w].valid | !pinned(w) endexists;
end;

-- parking records

function occupied(b: bank_t): boolean;
begin
  return park[b].state != RECORD_FREE;
end;

function parked_count(): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  for b: bank_t do
    if occupied(b) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_bank_exists(): boolean;
begin
  return exists b: bank_t do !occupied(b) endexists;
end;

function lowest_free_bank(): bank_t;
begin
  for b: bank_t do
    if !occupied(b) then
      return b;
    endif;
  endfor;
  error "no parking bank free";
end;

function live_record(b: bank_t): boolean;
begin
  return occupied(b) & park[b].state != RECORD_CANCELLED;
end;

function has_parked(x: exchange_t): boolean;
begin
  return exists b: bank_t do live_record(b) & park[b].frame.exchange = x endexists;
end;

function is_head(b: bank_t): boolean;
begin
  for c: bank_t do
    if c != b & live_record(c) then
      if park[c].frame.exchange = park[b].frame.exchange & park[c].rank < park[b].rank then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function eligible(b: bank_t): boolean;
begin
  return (park[b].state = RECORD_READY | park[b].state = RECORD_BEHIND) & is_head(b);
end;

function replay_in_flight(): boolean;
begin
  return queue_replay.valid
         | exists s: stage_t do pipe[s].valid & pipe[s].user = USER_REPLAY endexists;
end;

function replay_waits(): boolean;
begin
  return replay_in_flight() | exists b: bank_t do eligible(b) endexists;
end;

procedure allocate(b: bank_t; f: frame_t);
begin
  undefine park[b];
  park[b].state := RECORD_PARKING;
  park[b].rank := parked_count() - 1;
  park[b].frame := f;
end;

procedure release(b: bank_t);
var r: rank_t;
begin
  r := park[b].rank;
  undefine park[b];
  park[b].state := RECORD_FREE;
  for c: bank_t do
    if occupied(c) then
      if park[c].rank > r then
        park[c].rank := park[c].rank - 1;
      endif;
    endif;
  endfor;
  if held.valid then
    held.retry := true;
  endif;
end;

procedure finish(f: frame_t);
begin
  assert reference[f.exchange].done = f.seq "frames of one exchange finish out of arrival order";
  reference[f.exchange].done := reference[f.exchange].done + 1;
end;

procedure clear_walk();
begin
  undefine walk;
  walk.state := WALK_IDLE;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

-- translator

procedure load_write_back(x: exchange_t; c: context_t);
begin
  write_back.valid := true;
  write_back.exchange := x;
  write_back.context := c;
  last := write_back;
end;

function translator_probe(s: slot_t): boolean;
begin
  return s.valid & (s.user = USER_SEEK | s.user = USER_ENTRY | s.user = USER_AHEAD);
end;

-- a result on probe_result, which leaves out the lead reads
function probe_result(s: slot_t): boolean;
begin
  return translator_probe(s) | (FAULT_LEAD_NOT_FLAGGED = 1 & s.valid & s.user = USER_LEAD);
end;

procedure clear_ahead();
begin
  undefine ahead;
  ahead.count := 0;
  ahead.flight := 0;
  ahead.skip := 0;
  ahead.lead := 0;
  ahead.lead_line := false;
  ahead.tried := false;
end;

-- Reads of a dropped window are skipped as they return. Its lead reads
-- return on their own flag and are ignored.
procedure drop_reads();
begin
  ahead.skip := ahead.skip + ahead.flight - ahead.lead;
  if FAULT_LEAD_KEPT_ON_END = 1 then
    ahead.flight := ahead.lead;
  else
    ahead.flight := 0;
    ahead.lead := 0;
  endif;
end;

procedure drop_window();
begin
  if FAULT_AHEAD_NOT_STALE = 0 then
    drop_reads();
  endif;
  ahead.count := 0;
  undefine ahead.entries;
  ahead.tried := false;
end;

procedure clear_kept();
begin
  undefine kept;
  kept.valid := false;
end;

procedure clear_saved();
begin
  undefine saved;
  saved.valid := false;
  saved.pending := false;
end;

-- Every choice that drops the window keeps the entry of the frame that
-- leaves, or none. That is the entry the walk took from the window and ended
-- in, or, when the cursor moved on alone, the window's first entry. The
-- latter is not kept for a next frame of the same exchange.
procedure save_entry(next: exchange_t);
begin
  clear_saved();
  if !last.valid then
    return;
  endif;
  if kept.valid then
    if kept.taken & last.context.cursor != ENTRIES - 1 then
      saved.valid := true;
      saved.exchange := last.exchange;
      saved.way := kept.way;
      saved.data := kept.data;
    endif;
  elsif advanced & (next != last.exchange | FAULT_SAVE_SAME_EXCHANGE = 1) then
    if ahead.count != 0 then
      saved.valid := true;
      saved.exchange := last.exchange;
      saved.way := ahead.entries[0].way;
      saved.data := ahead.entries[0].data;
    elsif ahead.flight != 0 & ahead.skip = 0 & ahead.lead = 0 then
      saved.pending := true;
      saved.exchange := last.exchange;
    endif;
  endif;
end;

procedure drop_frame();
begin
  finish(walk.frame);
  if walk.kind = KIND_REPLAY then
    release(walk.home);
  endif;
  clear_walk();
end;

procedure start_seek();
begin
  walk.holding := false;
  walk.taken := false;
  undefine walk.way;
  undefine walk.data;
  walk.seek := true;
  walk.line := sgl_line(walk.frame.exchange, walk.context.cursor);
  walk.state := WALK_SLOT;
end;

-- the rest of the frame is parked from the current cursor
procedure rest_of_frame();
begin
  walk.frame.first := walk.frame.first + walk.moved;
  walk.frame.steps := walk.frame.steps - walk.moved;
  walk.moved := 0;
end;

procedure hold_frame(for_line: boolean);
begin
  assert !held.valid "second held frame";
  rest_of_frame();
  undefine held;
  held.valid := true;
  held.frame := walk.frame;
  held.context := walk.context;
  held.started := walk.started;
  held.for_line := for_line;
  if for_line then
    held.line := walk.line;
    held.installed := false;
  endif;
  held.retry := false;
  clear_walk();
end;

procedure park_rest(behind: boolean);
begin
  if walk.kind = KIND_REPLAY then
    -- parks again in place, the bank keeps its beats
    rest_of_frame();
    walk.bank := walk.home;
    walk.behind := false;
    walk.state := WALK_PARK;
  elsif free_bank_exists() then
    rest_of_frame();
    walk.bank := lowest_free_bank();
    allocate(walk.bank, walk.frame);
    walk.behind := behind;
    walk.state := WALK_PARK;
  else
    hold_frame(!behind);
  endif;
end;

-- entry set-up, then the first word. A frame that starts past the entry
-- steps over it first.
procedure enter_entry();
begin
  if walk.frame.skip != 0 then
    if walk.context.cursor = ENTRIES - 1 then
      walk.ran_past := true;
      walk.state := WALK_WRITE_BACK;
    else
      walk.state := WALK_STEP;
    endif;
  else
    walk.state := WALK_EMIT;
  endif;
end;

-- activation checks, in the order of the design
procedure check();
var x: exchange_t;
begin
  x := walk.frame.exchange;
  if walk.kind = KIND_REPLAY & walk.context.generation != walk.frame.generation then
    drop_frame();
  elsif walk.context.in_error then
    drop_frame();
  elsif walk.kind != KIND_REPLAY & has_parked(x) & FAULT_NO_PARK_BEHIND = 0 then
    park_rest(true);
  elsif walk.kept then
    -- The kept entry's line may have been refilled since, so the walk counts
    -- as verified, and takes the way of its lookup, only when that lookup hit
    -- on the same entry.
    walk.holding := true;
    walk.data := kept.data;
    if walk.lookup_hit & walk.lookup_cursor = walk.context.cursor then
      walk.way := walk.lookup_way;
      walk.verified := true;
    else
      walk.way := kept.way;
      walk.verified := FAULT_KEPT_VERIFIED = 1;
    endif;
    walk.taken := kept.taken;
    walk.line := sgl_line(x, walk.context.cursor);
    walk.state := WALK_ACTIVATE;
  elsif walk.saved then
    -- The entry kept when the exchange left is set up in the next cycle
    -- instead of a seek. Its way is not trusted and its line is not pinned.
    walk.holding := false;
    walk.verified := false;
    walk.taken := true;
    walk.line := sgl_line(x, walk.context.cursor);
    walk.state := WALK_ENTER;
  elsif walk.kind != KIND_HELD & walk.lookup_hit & walk.lookup_cursor = walk.context.cursor then
    walk.holding := true;
    walk.way := walk.lookup_way;
    walk.data := walk.lookup_data;
    walk.verified := true;
    walk.taken := false;
    walk.line := sgl_line(x, walk.context.cursor);
    walk.state := WALK_ACTIVATE;
  else
    start_seek();
  endif;
  undefine walk.kept;
  undefine walk.saved;
  if walk.state != WALK_ACTIVATE then
    undefine walk.continues;
  endif;
  undefine walk.lookup_hit;
  undefine walk.lookup_cursor;
  undefine walk.lookup_way;
  undefine walk.lookup_data;
  undefine walk.fresh;
end;

-- a frame that does not walk on from the kept entry drops the window
procedure choose(walk_kept: boolean; next: exchange_t);
begin
  if !walk_kept then
    save_entry(next);
    drop_window();
  endif;
  advanced := false;
end;

procedure activate_slot(q: slot_t; kind: walk_kind_t; head_kept: boolean);
var x: exchange_t;
    matches: boolean;
    walk_kept: boolean;
    head_used: boolean;
    usable: boolean;
begin
  undefine walk;
  x := q.frame.exchange;
  matches := last.valid & last.exchange = x;
  walk_kept := kept.valid & matches & FAULT_NO_STALE_FIX = 0;
  -- The head's copy is older than the newest cursor of its exchange, which
  -- may have moved past it, so it counts only while that cursor belongs to
  -- another exchange.
  head_used := head_kept & (!matches | FAULT_HEAD_KEPT_ANY = 1);
  usable := head_used
            | (q.hit & (matches ? q.context.cursor = last.context.cursor : !q.stale));
  walk.kind := kind;
  walk.continues := walk_kept;
  walk.frame := q.frame;
  if kind = KIND_REPLAY then
    walk.home := q.home;
  endif;
  walk.moved := 0;
  walk.started := false;
  walk.holding := false;
  walk.kept := walk_kept | head_used;
  walk.ran_past := false;
  walk.advanced := false;
  walk.taken := false;
  walk.lookup_hit := q.hit;
  walk.lookup_cursor := q.context.cursor;
  if q.hit then
    walk.lookup_way := q.way;
    walk.lookup_data := q.data;
  endif;
  -- a live frame whose lookup is not usable takes its exchange's saved entry
  walk.saved := kind = KIND_LIVE & !walk_kept & !usable & saved.valid & saved.exchange = x;
  if walk.saved then
    walk.way := saved.way;
    walk.data := saved.data;
  endif;
  choose(walk_kept | FAULT_WINDOW_KEPT = 1, x);
  -- The head's copy of an entry kept for an earlier cursor stands in for the
  -- kept entry, whose window has just been dropped.
  if head_used & !walk_kept then
    kept.valid := true;
    kept.way := q.way;
    kept.data := q.data;
    kept.taken := false;
  endif;
  if FAULT_NO_STALE_FIX = 1 then
    walk.context := q.context;
    check();
  elsif last.valid & last.exchange = x then
    walk.context := last.context;
    check();
  elsif q.stale then
    -- the context read again at activation leaves the lookup unusable
    walk.lookup_hit := false;
    undefine walk.lookup_way;
    undefine walk.lookup_data;
    walk.state := WALK_READ;
  else
    walk.context := q.context;
    check();
  endif;
  clear_kept();
end;

-- The window takes the lead reads in flight for a frame that will walk from
-- its own lookup's hit. The kept entry and LAST in the hit entry rule it out.
function lead_adopt(q: slot_t): boolean;
begin
  if !q.hit | q.entry = ENTRIES - 1 then
    return false;
  elsif last.valid & last.exchange = q.frame.exchange then
    return !kept.valid & q.entry = last.context.cursor;
  else
    return !q.stale;
  endif;
end;

-- lead reads in cycles 3 to 5, which return in the next three cycles
function lead_flight(old_pipe: pipe_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for s: stage_t do
    if s >= 3 & s <= 5 & old_pipe[s].valid then
      if old_pipe[s].user = USER_LEAD then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure take_leads(old_pipe: pipe_t);
var n: depth_t;
begin
  n := lead_flight(old_pipe);
  ahead.flight := ahead.flight + n;
  ahead.lead := ahead.lead + n;
  ahead.lead_line := true;
end;

-- A waiting replay goes first, then a held frame that may retry, then the
-- oldest live frame. A live frame in cycle 6 goes straight to the translator
-- when the queue is empty.
procedure activate(old_pipe: pipe_t; var popped: boolean; var bypassed: boolean);
var adopt: boolean;
begin
  if queue_replay.valid then
    activate_slot(queue_replay, KIND_REPLAY, false);
    clear_slot(queue_replay);
  elsif held.valid & held.retry & !replay_waits() then
    undefine walk;
    walk.kind := KIND_HELD;
    walk.frame := held.frame;
    walk.context := held.context;
    walk.moved := 0;
    walk.started := held.started;
    walk.holding := false;
    walk.kept := false;
    walk.saved := false;
    walk.continues := false;
    walk.ran_past := false;
    walk.advanced := false;
    walk.taken := false;
    walk.lookup_hit := false;
    undefine held;
    held.valid := false;
    choose(false, walk.frame.exchange);
    clear_kept();
    if last.valid & last.exchange = walk.frame.exchange then
      walk.fresh := last.context;
      walk.state := WALK_CHECK;
    else
      walk.state := WALK_READ;
    endif;
  elsif !held.valid & queue[0].valid then
    activate_slot(queue[0], KIND_LIVE, first_kept & !queue[0].stale);
    queue[0] := queue[1];
    clear_slot(queue[1]);
    popped := true;
  elsif !held.valid & old_pipe[6].valid & old_pipe[6].user = USER_LIVE then
    -- the lead reads are taken where the window is dropped
    adopt := lead_adopt(old_pipe[6]) & FAULT_WINDOW_KEPT = 0;
    activate_slot(old_pipe[6], KIND_LIVE, false);
    if adopt then
      take_leads(old_pipe);
    endif;
    bypassed := true;
  endif;
end;

-- into the next entry, from the window's head when it is there
procedure step_cursor(var offer: offer_t);
var x: exchange_t;
    e: entry_t;
begin
  x := walk.frame.exchange;
  e := walk.context.cursor;
  assert e != ENTRIES - 1 "walk stepped out of the entry with LAST";
  walk.started := true;
  if walk.frame.skip != 0 then
    walk.frame.skip := walk.frame.skip - 1;
  else
    walk.moved := walk.moved + 1;
  endif;
  walk.context.cursor := e + 1;
  walk.line := sgl_line(x, e + 1);
  if line_end(e) then
    walk.verified := false;
  endif;
  if offer.valid then
    -- Inside a verified line the walk keeps its own way, because a read ahead
    -- placed between frames may carry a way that the line has since left.
    if !walk.verified | line_end(e) then
      walk.way := offer.way;
    endif;
    walk.holding := true;
    walk.data := offer.data;
    walk.taken := true;
    offer.taken := true;
    -- An entry that ends before the frame's first byte is stepped over in
    -- the next cycle, without entry set-up, unless it carries LAST.
    if walk.frame.skip = 0 then
      walk.state := WALK_EMIT;
    elsif e + 1 != ENTRIES - 1 | FAULT_PASS_LAST = 1 then
      walk.state := WALK_STEP;
    else
      walk.state := WALK_ENTER;
    endif;
  else
    -- its own probe: an entry read by way in a verified line, else a seek
    walk.seek := line_end(e) | !walk.verified;
    if line_end(e) then
      walk.holding := false;
      undefine walk.way;
    endif;
    undefine walk.data;
    offer.probe := true;
    walk.state := WALK_SLOT;
  endif;
end;

-- A frame that ends on its entry's last byte leaves the cursor on the next
-- entry. Its last word steps into that entry when the window has it.
-- Otherwise only the cursor moves, and the walk lets go of its entry.
procedure final_step(var offer: offer_t);
var e: entry_t;
begin
  e := walk.context.cursor;
  walk.context.cursor := e + 1;
  walk.line := sgl_line(walk.frame.exchange, e + 1);
  if line_end(e) then
    walk.verified := false;
  endif;
  if offer.valid then
    if !walk.verified then
      walk.way := offer.way;
    endif;
    walk.holding := true;
    walk.data := offer.data;
    walk.taken := true;
    offer.taken := true;
  else
    walk.holding := false;
    walk.advanced := true;
    if FAULT_ADVANCED_KEPT = 0 then
      undefine walk.way;
      undefine walk.data;
    endif;
  endif;
end;

-- one word from the current entry, then the next entry or the write-back
procedure emit(var offer: offer_t);
var x: exchange_t;
    e: entry_t;
begin
  x := walk.frame.exchange;
  e := walk.context.cursor;
  assert reference[x].done = walk.frame.seq "frame translated ahead of an earlier frame of its exchange";
  assert walk.context.generation = walk.frame.generation "frame translated with a context written after it";
  assert e = walk.frame.first + walk.moved "frame translated from another entry than arrival order gives";
  assert walk.data = entry_data(sgl_line(x, e), e) "entry read from another line";
  walk.started := true;

  if PREFETCH = 1 & line_end(e) & e != ENTRIES - 1 then
    prefetch.valid := true;
    prefetch.line := sgl_line(x, e + 1);
  endif;

  if walk.moved = walk.frame.steps then
    if walk.frame.at_end & e != ENTRIES - 1 & FAULT_CURSOR_STAYS = 0 then
      final_step(offer);
    endif;
    walk.state := WALK_WRITE_BACK;
  elsif e = ENTRIES - 1 then
    walk.ran_past := true;
    walk.state := WALK_WRITE_BACK;
  elsif offer.valid then
    -- the word empties the entry and the walk moves into the next one with it
    step_cursor(offer);
  else
    walk.state := WALK_EMPTY;
  endif;
end;

-- write-back, park, slot results, read ahead and activation; returns the
-- exchange written back
procedure translator(old_pipe: pipe_t; asked: boolean; lead_place: boolean; wb_free: boolean;
                     var wrote: boolean; var wrote_exchange: exchange_t; var slot: slot_t;
                     var popped: boolean; var bypassed: boolean; var kept_now: kept_t);
var free: boolean;
    x: exchange_t;
    r: slot_t;
    f: frame_t;
    ahead_exchange: exchange_t;
    ahead_entry: entry_t;
    ahead_open: boolean;
    depth: 0..2*AHEAD_DEPTH;
    position: position_t;
    placed: boolean;
    busy: boolean;
    skipped: boolean;
    arrival: boolean;
    lead_arrival: boolean;
    ended: boolean;
    keep: boolean;
    clear_tried: boolean;
    offer: offer_t;
    n: depth_t;
begin
  free := false;
  depth := ahead.count + ahead.flight;
  busy := ahead.flight != 0 | ahead.skip != 0;

  -- translator probe result, told apart by the window's counts, and a lead
  -- read's result, which only a window that took lead reads uses
  r := old_pipe[6];
  skipped := false;
  arrival := false;
  if probe_result(r) then
    if ahead.skip != 0 then
      skipped := true;
    elsif ahead.flight != ahead.lead then
      arrival := true;
    endif;
  endif;
  lead_arrival := r.valid & r.user = USER_LEAD & ahead.lead != 0;
  if lead_arrival then
    arrival := true;
  endif;
  ended := arrival & ((!r.hit & FAULT_READ_PAST_MISS = 0)
                      | (r.entry = ENTRIES - 1 & FAULT_READ_PAST_LAST = 0));

  -- the head of the window, or a hit that returns to an empty buffer
  undefine offer;
  offer.taken := false;
  offer.probe := false;
  if ahead.count != 0 then
    offer.valid := true;
    offer.way := ahead.entries[0].way;
    offer.data := ahead.entries[0].data;
  elsif arrival & r.hit then
    offer.valid := true;
    offer.way := r.way;
    offer.data := r.data;
  else
    offer.valid := false;
  endif;

  -- next read of the window, for the entry the walk is in or the kept entry
  -- between frames. In activation the next line is not settled yet, so the
  -- window stays in the cursor's line, unless the frame took lead reads and
  -- the next line was loaded at its choice. A lead read takes the slot first.
  ahead_open := false;
  if !old_pipe[2].valid & !asked & !lead_place & depth < AHEAD_REACH & !ahead.tried then
    if walk.state = WALK_ENTER | walk.state = WALK_EMIT | walk.state = WALK_EMPTY
       | (walk.state = WALK_STEP & (offer.valid | ahead.flight != 0))
       | (walk.state = WALK_ACTIVATE
          & (line_index(walk.context.cursor) + 1 + depth) / LINE_ENTRIES
            <= (ahead.lead_line ? 1 : 0)) then
      ahead_open := true;
      ahead_exchange := walk.frame.exchange;
      ahead_entry := walk.context.cursor;
    elsif walk.state = WALK_IDLE & kept.valid & last.valid then
      ahead_open := true;
      ahead_exchange := last.exchange;
      ahead_entry := last.context.cursor;
    endif;
  endif;
  placed := ahead_open & ahead_entry != ENTRIES - 1;
  if placed then
    position := ahead_entry + 1 + depth;
    undefine slot;
    slot.valid := true;
    slot.user := USER_AHEAD;
    slot.line := sgl_line(ahead_exchange, position);
    slot.entry := position;
  endif;

  switch walk.state
  case WALK_IDLE:
    free := true;

  case WALK_CHECK:
    if walk.kind = KIND_HELD then
      -- the exchange check uses the newest context. A frame that has not
      -- started also takes its cursor, because replays of its exchange may
      -- have moved it while the frame was held.
      if !walk.started & FAULT_HELD_STORED_CURSOR = 0 then
        walk.context := walk.fresh;
      else
        walk.context.generation := walk.fresh.generation;
        walk.context.in_error := walk.fresh.in_error;
      endif;
    else
      walk.context := walk.fresh;
    endif;
    check();

  case WALK_SLOT:
    -- results come back in order, so every read ahead is waited for
    if !old_pipe[2].valid & !asked
       & (!busy | (FAULT_PROBE_IGNORES_DROPPED = 1 & ahead.flight = 0)) then
      undefine slot;
      slot.valid := true;
      slot.line := walk.line;
      slot.entry := walk.context.cursor;
      if walk.seek then
        slot.user := USER_SEEK;
      else
        slot.user := USER_ENTRY;
        slot.way := walk.way;
        slot.hit := true;
      endif;
      undefine walk.seek;
      walk.state := WALK_RESULT;
    endif;

  case WALK_RESULT:
    if probe_result(r) then
      if r.hit then
        walk.holding := true;
        walk.way := r.way;
        walk.data := r.data;
        walk.verified := true;
        walk.taken := false;
        walk.state := WALK_ENTER;
      else
        park_rest(false);
      endif;
    endif;

  case WALK_ACTIVATE:
    -- A frame that walks on from the kept entry and starts at the next
    -- entry's first byte takes that entry from the window in activation.
    if walk.continues & (walk.frame.skip = 1 | FAULT_BYPASS_ANY_OFFSET = 1)
       & walk.context.cursor != ENTRIES - 1 & offer.valid then
      step_cursor(offer);
    else
      enter_entry();
    endif;
    undefine walk.continues;

  case WALK_ENTER:
    enter_entry();

  case WALK_EMIT:
    emit(offer);

  case WALK_EMPTY:
    -- an entry emptied before its successor arrived is left when it comes
    if offer.valid then
      step_cursor(offer);
    else
      walk.state := WALK_STEP;
    endif;

  case WALK_STEP:
    if offer.valid | ahead.flight = 0 then
      step_cursor(offer);
    endif;

  case WALK_WRITE_BACK:
    if wb_free then
      x := walk.frame.exchange;
      if walk.ran_past then
        walk.context.in_error := true;
      endif;
      load_write_back(x, walk.context);
      wrote := true;
      wrote_exchange := x;
      advanced := false;
      if walk.ran_past then
        clear_kept();
      elsif walk.advanced & FAULT_ADVANCED_KEPT = 0 then
        clear_kept();
        advanced := true;
      else
        kept.valid := true;
        kept.way := walk.way;
        kept.data := walk.data;
        kept.taken := walk.taken;
      endif;
      finish(walk.frame);
      if walk.kind = KIND_REPLAY then
        release(walk.home);
      endif;
      clear_walk();
      free := true;
    endif;

  case WALK_PARK:
    -- the beat is written this cycle. A partial park writes its resume point back.
    if !walk.started | wb_free then
      x := walk.frame.exchange;
      if walk.started then
        load_write_back(x, walk.context);
        wrote := true;
        wrote_exchange := x;
      endif;
      f := walk.frame;
      park[walk.bank].frame := f;
      park[walk.bank].linked := false;
      park[walk.bank].installed := false;
      undefine park[walk.bank].way;
      if walk.behind then
        park[walk.bank].state := RECORD_BEHIND;
        undefine park[walk.bank].line;
      else
        park[walk.bank].state := RECORD_WAITING;
        park[walk.bank].line := walk.line;
      endif;
      clear_walk();
      free := true;
    endif;

  else
  endswitch;

  -- window update: a hit that the walk did not take joins the buffer
  if arrival & r.hit then
    assert r.entry < ENTRIES "read ahead past the SGL end taken into the window";
  endif;
  keep := arrival & r.hit & !(offer.taken & ahead.count = 0);
  clear_tried := (offer.taken & ahead.count = 1) | offer.probe;
  n := ahead.count;
  if offer.taken & n != 0 then
    for i: window_place_t do
      if i < n - 1 then
        ahead.entries[i] := ahead.entries[i + 1];
      endif;
    endfor;
    undefine ahead.entries[n - 1];
    n := n - 1;
  endif;
  if keep then
    ahead.entries[n].way := r.way;
    ahead.entries[n].data := r.data;
    n := n + 1;
  endif;
  ahead.count := n;
  if placed then
    ahead.flight := ahead.flight + 1;
  endif;
  if arrival then
    ahead.flight := ahead.flight - 1;
  endif;
  if lead_arrival then
    ahead.lead := ahead.lead - 1;
  endif;
  if skipped then
    ahead.skip := ahead.skip - 1;
    -- the first result after the choice fills the saved entry
    if saved.pending then
      saved.pending := false;
      saved.valid := r.hit;
      if r.hit then
        saved.way := r.way;
        saved.data := r.data;
      endif;
    endif;
  endif;
  ahead.lead_line := false;

  -- After the last entry in front of a miss the walk reads that entry ahead
  -- again. The first miss or LAST ends the window, and the reads behind it
  -- are skipped.
  if clear_tried then
    ahead.tried := false;
  endif;
  if ended then
    ahead.tried := true;
    drop_reads();
  endif;

  kept_now := kept;
  if free then
    activate(old_pipe, popped, bypassed);
  endif;
end;

-- line fill: window, victim, data, tag write

procedure install(t: tag_t; w: way_t);
var l: line_t;
begin
  l := fetch[t].line;
  for b: bank_t do
    if park[b].state = RECORD_WAITING then
      if park[b].linked & park[b].line = l then
        park[b].state := RECORD_READY;
        park[b].installed := true;
        park[b].way := w;
      endif;
    endif;
  endfor;
  if held.valid then
    if held.for_line then
      if held.line = l then
        held.installed := true;
        held.way := w;
      endif;
    endif;
    held.retry := true;
  endif;
  undefine fetch[t];
  fetch[t].state := TAG_FREE;
end;

function way_of(l: line_t): way_t;
begin
  for w: way_t do
    if cache[w].valid & cache[w].line = l then
      return w;
    endif;
  endfor;
  error "line not resident";
end;

function choose_victim(): way_t;
var pick: way_t;
begin
  for w: way_t do
    if !cache[w].valid then
      return w;
    endif;
  endfor;
  pick := (last_victim + 1) % WAYS;
  if pinned(pick) then
    pick := last_victim;
  endif;
  return pick;
end;

-- The grant needs no lookup in cycles 1 or 2. Starts are already stalled, so
-- none enters cycle 1 in the granting cycle.
function grant(old_pipe: pipe_t): boolean;
begin
  return !old_pipe[1].valid & !old_pipe[2].valid;
end;

function reads_pair(s: slot_t; p: place_t): boolean;
begin
  if !s.valid | s.user = USER_PREFETCH then
    return false;
  endif;
  return line_index(s.entry) % 2 = p;
end;

procedure fill_cycle(old_pipe: pipe_t; var invalidate: boolean; var validate: boolean);
var l: line_t;
begin
  switch fill.state
  case FILL_ASK:
    stall := true;
    fill.state := FILL_WAIT;
  case FILL_WAIT:
    if grant(old_pipe) then
      fill.state := FILL_PROBE;
    endif;
  case FILL_PROBE:
    fill.state := FILL_CHOOSE;
  case FILL_CHOOSE:
    l := fetch[fill.tag].line;
    if resident(l) then
      install(fill.tag, way_of(l));
      stall := false;
      undefine fill;
      fill.state := FILL_IDLE;
    elsif victim_exists() then
      fill.way := choose_victim();
      last_victim := fill.way;
      fill.state := FILL_INVALIDATE;
    else
      stall := false;
      if !buffer.valid then
        buffer.valid := true;
        buffer.tag := fill.tag;
        undefine fill;
        fill.state := FILL_IDLE;
      else
        fill.state := FILL_HELD;
      endif;
    endif;
  case FILL_INVALIDATE:
    invalidate := true;
    stall := false;
    fill.state := FILL_DATA0;
  case FILL_DATA0:
    if !reads_pair(old_pipe[4], 0) then
      cache[fill.way].filled[0] := fetch[fill.tag].line;
      fill.state := FILL_DATA1;
    endif;
  case FILL_DATA1:
    if !reads_pair(old_pipe[4], 1) then
      cache[fill.way].filled[1] := fetch[fill.tag].line;
      if FAULT_TAG_WRITE_UNGUARDED = 1 then
        fill.state := FILL_VALIDATE;
      else
        fill.state := FILL_ASK_TAG;
      endif;
    endif;
  case FILL_ASK_TAG:
    stall := true;
    fill.state := FILL_WAIT_TAG;
  case FILL_WAIT_TAG:
    if grant(old_pipe) then
      fill.state := FILL_VALIDATE;
    endif;
  case FILL_VALIDATE:
    validate := true;
    stall := false;
  else
  endswitch;
end;

-- lookup stages

procedure tag_compare(var s: slot_t);
begin
  s.hit := false;
  undefine s.way;
  for w: way_t do
    if cache[w].valid & cache[w].line = s.line then
      s.hit := true;
      s.way := w;
    endif;
  endfor;
end;

procedure entry_read(var s: slot_t);
begin
  if s.user = USER_ENTRY then
    assert cache[s.way].valid & cache[s.way].line = s.line "a line in use by a walk left its way";
  endif;
  if s.hit & s.user != USER_PREFETCH then
    s.data := entry_data(cache[s.way].filled[line_index(s.entry) % 2], s.entry);
    assert s.data = entry_data(s.line, s.entry) "entry read from another line";
  endif;
end;

procedure initialize();
begin
  for s: stage_t do
    clear_slot(pipe[s]);
  endfor;
  for p: place_t do
    clear_slot(queue[p]);
  endfor;
  clear_slot(queue_replay);
  since := SPACING;
  for x: exchange_t do
    context[x].cursor := 0;
    context[x].generation := 0;
    context[x].in_error := false;
    reference[x].cursor := 0;
    reference[x].ended := false;
    reference[x].generation := 0;
    reference[x].arrived := 0;
    reference[x].done := 0;
  endfor;
  undefine write_back;
  write_back.valid := false;
  undefine last;
  last.valid := false;
  clear_walk();
  undefine held;
  held.valid := false;
  for b: bank_t do
    undefine park[b];
    park[b].state := RECORD_FREE;
  endfor;
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
    if WARM = 1 then
      cache[w].valid := true;
      cache[w].line := w + 1;
      for p: place_t do
        cache[w].filled[p] := w + 1;
      endfor;
    endif;
  endfor;
  last_victim := WAYS - 1;
  for t: tag_t do
    undefine fetch[t];
    fetch[t].state := TAG_FREE;
  endfor;
  undefine fill;
  fill.state := FILL_IDLE;
  stall := false;
  undefine buffer;
  buffer.valid := false;
  undefine prefetch;
  prefetch.valid := false;
  clear_ahead();
  clear_kept();
  advanced := false;
  clear_saved();
  undefine config;
  config.pending := false;
  offered := 0;
  configs := 0;
  intake_open := true;
  first_kept := false;
end;

startstate "reset"
begin
  initialize();
end;

function live_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid & pipe[s].user = USER_LIVE then
      n := n + 1;
    endif;
  endfor;
  for p: place_t do
    if queue[p].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return (forall s: stage_t do !pipe[s].valid endforall)
         & !queue[0].valid & !queue_replay.valid & walk.state = WALK_IDLE
         & !held.valid & !write_back.valid;
end;

function window_asked(): boolean;
begin
  return fill.state = FILL_ASK | fill.state = FILL_WAIT | fill.state = FILL_PROBE
         | fill.state = FILL_CHOOSE | fill.state = FILL_INVALIDATE | fill.state = FILL_ASK_TAG
         | fill.state = FILL_WAIT_TAG | fill.state = FILL_VALIDATE;
end;

function retry_ok(): boolean;
var t: tag_t;
begin
  if fill.state = FILL_HELD then
    t := fill.tag;
  elsif fill.state = FILL_IDLE & buffer.valid then
    t := buffer.tag;
  else
    return false;
  endif;
  return resident(fetch[t].line) | victim_exists();
end;

function inputs_ok(input: fill_input_t): boolean;
begin
  if input = TAGS then
    return true;
  elsif input = TAGS + 1 then
    return retry_ok();
  else
    return fill.state = FILL_IDLE & fetch[input].state = TAG_SENT;
  endif;
end;

-- The walk asks for a slot of its own, which a lead read leaves to it.
function walk_asks(): boolean;
begin
  return walk.state = WALK_SLOT
         & (!(ahead.flight != 0 | ahead.skip != 0)
            | (FAULT_PROBE_IGNORES_DROPPED = 1 & ahead.flight = 0));
end;

-- A frame whose exchange the translator holds (last cursor, walk or queue)
-- will usually walk on from the kept entry.
function lead_wanted(x: exchange_t): boolean;
begin
  return !(last.valid & last.exchange = x)
         & !(walk.state != WALK_IDLE & walk.frame.exchange = x)
         & !(exists p: place_t do queue[p].valid & queue[p].frame.exchange = x endexists);
end;

-- Lead reads follow a live lookup of a usable context in cycle 3 in the slots
-- right after it, up to the end of its line, and end at the first slot they
-- do not get.
function lead_next(old_pipe: pipe_t): boolean;
var s: slot_t;
    c: context_t;
begin
  s := old_pipe[3];
  if !s.valid then
    return false;
  elsif s.user = USER_LIVE then
    c := s.context;
    if last.valid & last.exchange = s.frame.exchange then
      c := last.context;
    endif;
    return !c.in_error & lead_wanted(s.frame.exchange) & !line_end(c.cursor);
  elsif s.user = USER_LEAD then
    return !line_end(old_pipe[4].entry + 1);
  else
    return false;
  endif;
end;

-- A stale frame that is, or becomes, the head of the queue while the newest
-- cursor is of its exchange takes that cursor. It keeps its hit only when
-- the hit is on that cursor's entry, and otherwise takes the kept entry.
procedure forward_head(head_before: boolean; second_before: boolean; popped: boolean;
                       kept_now: kept_t);
var from_second: boolean;
    same_entry: boolean;
begin
  from_second := popped & second_before;
  if !queue[0].valid then
    first_kept := false;
  elsif queue[0].stale & last.valid & last.exchange = queue[0].frame.exchange then
    same_entry := !from_second & queue[0].hit
                  & queue[0].context.cursor = last.context.cursor;
    queue[0].context := last.context;
    queue[0].stale := false;
    if same_entry | FAULT_FORWARD_KEEPS_HIT = 1 then
      first_kept := false;
    else
      queue[0].hit := false;
      if kept_now.valid then
        queue[0].way := kept_now.way;
        queue[0].data := kept_now.data;
        first_kept := true;
      else
        undefine queue[0].way;
        undefine queue[0].data;
        first_kept := false;
      endif;
    endif;
  elsif popped | !head_before then
    first_kept := false;
  endif;
end;

-- One firing is one clock cycle. The parameters are the cycle's inputs: a last
-- header beat or a configuration frame, and what the fill engine receives.
procedure cycle(enter: enter_t; x: exchange_t; steps: step_t; skip: skip_t; ends: boolean;
                input: fill_input_t);
var old_pipe: pipe_t;
    old_last: cursor_register_t;
    old_write_back: cursor_register_t;
    old_fill: fill_state_t;
    tag_accesses: 0..3;
    read_value: context_t;
    wb_free: boolean;
    wrote: boolean;
    wrote_exchange: exchange_t;
    slot: slot_t;
    popped: boolean;
    invalidate: boolean;
    validate: boolean;
    live_start: boolean;
    replay_start: boolean;
    source: bank_t;
    found: boolean;
    c: context_t;
    s: slot_t;
    asked: boolean;
    live_before: 0..4;
    open_next: boolean;
    held_before: boolean;
    head_before: boolean;
    second_before: boolean;
    kept_now: kept_t;
    config_go: boolean;
    lead_place: boolean;
    bypassed: boolean;
begin
  old_pipe := pipe;
  asked := window_asked();
  live_before := live_in_flight();
  open_next := !held.valid & !(exists b: bank_t do eligible(b) endexists);
  held_before := held.valid;
  lead_place := lead_next(old_pipe) & !old_pipe[2].valid & !asked & !walk_asks();

  -- the oldest ready record, if the replay place is free
  replay_start := false;
  -- A waiting configuration frame holds off live frames only. Replays go on,
  -- because a held frame may be waiting for one.
  if since = SPACING & !stall & !replay_in_flight()
     & (!config.pending | FAULT_REPLAY_WAITS_FOR_CONFIG = 0) then
    for b: bank_t do
      if eligible(b) & !replay_start then
        if forall c2: bank_t do (c2 = b | !eligible(c2) | park[c2].rank > park[b].rank) endforall then
          replay_start := true;
          source := b;
        endif;
      endif;
    endfor;
  endif;
  config_go := config.pending & pipeline_empty() & !replay_in_flight() & !replay_start;
  old_last := last;
  old_write_back := write_back;
  old_fill := fill.state;

  -- tag RAM, one access a cycle
  tag_accesses := 0;
  if old_pipe[3].valid & old_pipe[3].user != USER_ENTRY then
    tag_accesses := tag_accesses + 1;
  endif;
  if old_fill = FILL_PROBE | old_fill = FILL_INVALIDATE | old_fill = FILL_VALIDATE then
    tag_accesses := tag_accesses + 1;
  endif;
  assert tag_accesses <= 1 "two accesses to the tag RAM in one cycle";

  -- context RAM: lookup read, then the write-back register, then a translator read
  wb_free := !write_back.valid;
  if old_pipe[1].valid then
    read_value := context[old_pipe[1].frame.exchange];
  elsif write_back.valid then
    context[write_back.exchange] := write_back.context;
    undefine write_back;
    write_back.valid := false;
    wb_free := true;
  elsif walk.state = WALK_READ then
    walk.fresh := context[walk.frame.exchange];
    walk.state := WALK_CHECK;
  endif;

  -- fill decisions see the pins of this cycle
  invalidate := false;
  validate := false;
  fill_cycle(old_pipe, invalidate, validate);

  -- translator
  wrote := false;
  popped := false;
  bypassed := false;
  undefine wrote_exchange;
  clear_slot(slot);
  head_before := queue[0].valid;
  second_before := queue[1].valid;
  translator(old_pipe, asked, lead_place, wb_free, wrote, wrote_exchange, slot, popped, bypassed,
             kept_now);

  -- cycle 6 into the frame queue
  s := old_pipe[6];
  if s.valid & !bypassed then
    if s.user = USER_LIVE then
      if queue[0].valid then
        assert !queue[1].valid "frame queue full when a hit arrives";
        queue[1] := s;
      else
        queue[0] := s;
      endif;
    elsif s.user = USER_REPLAY then
      assert !queue_replay.valid "replay place full when a replay arrives";
      queue_replay := s;
    endif;
  endif;

  -- cycles 5 and 4
  pipe[6] := old_pipe[5];
  s := old_pipe[4];
  if s.valid then
    entry_read(s);
    -- read aheads and lead reads ask for no line when they miss
    if !s.hit & s.user != USER_AHEAD & s.user != USER_LEAD then
      request_line(s.line);
    endif;
  endif;
  pipe[5] := s;

  -- cycle 3: forwarded cursor and tag read. A lead read takes the line and
  -- index of the slot before it from the cycle-4 registers.
  s := old_pipe[3];
  if s.valid then
    if s.user = USER_LEAD then
      assert old_pipe[4].valid "lead read without a slot before it";
      s.line := old_pipe[4].line;
      s.entry := old_pipe[4].entry + 1;
    endif;
    if s.user = USER_LIVE | s.user = USER_REPLAY then
      if old_last.valid & old_last.exchange = s.frame.exchange then
        s.context := old_last.context;
      endif;
      s.entry := s.context.cursor;
      s.line := sgl_line(s.frame.exchange, s.entry);
    endif;
    if s.user != USER_ENTRY then
      tag_compare(s);
    endif;
  endif;
  pipe[4] := s;

  -- cycle 2: the pending write-back replaces the RAM data
  s := old_pipe[2];
  if s.valid then
    if old_write_back.valid & FAULT_NO_WRITE_BACK_MUX = 0 then
      if old_write_back.exchange = s.frame.exchange then
        s.context := old_write_back.context;
      endif;
    endif;
    pipe[3] := s;
  elsif slot.valid then
    pipe[3] := slot;
  elsif lead_place then
    undefine s;
    s.valid := true;
    s.user := USER_LEAD;
    pipe[3] := s;
  elsif prefetch.valid & !asked then
    undefine s;
    s.valid := true;
    s.user := USER_PREFETCH;
    s.line := prefetch.line;
    pipe[3] := s;
    undefine prefetch;
    prefetch.valid := false;
  else
    clear_slot(pipe[3]);
  endif;

  s := old_pipe[1];
  if s.valid then
    s.context := read_value;
  endif;
  pipe[2] := s;
  clear_slot(pipe[1]);

  -- a write-back taken after a frame's cycle 2 makes its lookup stale
  if wrote then
    for t: stage_t do
      if t >= 4 & pipe[t].valid then
        if (pipe[t].user = USER_LIVE | pipe[t].user = USER_REPLAY)
           & pipe[t].frame.exchange = wrote_exchange then
          pipe[t].stale := true;
        endif;
      endif;
    endfor;
    for p: place_t do
      if queue[p].valid then
        if queue[p].frame.exchange = wrote_exchange then
          queue[p].stale := true;
        endif;
      endif;
    endfor;
    if queue_replay.valid then
      if queue_replay.frame.exchange = wrote_exchange then
        queue_replay.stale := true;
      endif;
    endif;
  endif;

  forward_head(head_before, second_before, popped, kept_now);

  -- Frames queued behind a held frame drop their hits, and so their pins,
  -- because the held frame may wait for a fill into their set.
  if held_before & FAULT_QUEUE_PINS_WHILE_HELD = 0 then
    for p: place_t do
      if queue[p].valid then
        if queue[p].hit then
          queue[p].hit := false;
          undefine queue[p].way;
          undefine queue[p].data;
        endif;
      endif;
    endfor;
  endif;

  -- tag and cache writes of the fill
  if invalidate then
    cache[fill.way].valid := false;
    undefine cache[fill.way].line;
  endif;
  if validate then
    cache[fill.way].valid := true;
    cache[fill.way].line := fetch[fill.tag].line;
    install(fill.tag, fill.way);
    undefine fill;
    fill.state := FILL_IDLE;
  endif;

  -- parking unit: cancels, then fetch requests of records
  found := false;
  for b: bank_t do
    if !found & park[b].state = RECORD_CANCELLED then
      release(b);
      found := true;
    endif;
  endfor;
  for b: bank_t do
    if park[b].state = RECORD_WAITING & !park[b].linked then
      if requested(park[b].line) then
        park[b].linked := true;
      elsif exists t: tag_t do fetch[t].state = TAG_FREE endexists then
        request_line(park[b].line);
        park[b].linked := true;
      endif;
    endif;
  endfor;

  -- completions into the fill engine
  if input < TAGS then
    fetch[input].state := TAG_TAKEN;
    fill.state := FILL_ASK;
    fill.tag := input;
    fill.from_buffer := false;
  elsif input = TAGS + 1 then
    if fill.state = FILL_IDLE then
      fill.tag := buffer.tag;
      fill.from_buffer := true;
      undefine buffer;
      buffer.valid := false;
    endif;
    fill.state := FILL_ASK;
  endif;

  -- context write, once the pipeline is empty
  if config_go then
    c := context[config.exchange];
    c.cursor := 0;
    c.generation := c.generation + 1;
    c.in_error := false;
    write_back.valid := true;
    write_back.exchange := config.exchange;
    write_back.context := c;
    if last.valid & last.exchange = config.exchange then
      undefine last;
      last.valid := false;
    endif;
    clear_kept();
    advanced := false;
    clear_saved();
    drop_window();
    for b: bank_t do
      if live_record(b) & park[b].frame.exchange = config.exchange then
        park[b].state := RECORD_CANCELLED;
        reference[config.exchange].done := reference[config.exchange].done + 1;
      endif;
    endfor;
    reference[config.exchange].cursor := 0;
    reference[config.exchange].ended := false;
    reference[config.exchange].generation := reference[config.exchange].generation + 1;
    undefine config;
    config.pending := false;
  endif;

  -- starts: a live frame when the intake took its last header beat, else the
  -- oldest ready replay
  live_start := enter = ENTER_DATA;

  if live_start then
    pipe[1].valid := true;
    pipe[1].user := USER_LIVE;
    pipe[1].stale := false;
    pipe[1].frame.exchange := x;
    pipe[1].frame.seq := reference[x].arrived;
    pipe[1].frame.generation := reference[x].generation;
    pipe[1].frame.steps := steps;
    pipe[1].frame.skip := skip;
    pipe[1].frame.at_end := ends;
    -- a frame that starts past the entry with LAST runs past the SGL end
    if reference[x].cursor + skip > ENTRIES - 1 then
      reference[x].ended := true;
      reference[x].cursor := ENTRIES - 1;
    else
      reference[x].cursor := reference[x].cursor + skip;
    endif;
    pipe[1].frame.first := reference[x].cursor;
    reference[x].arrived := reference[x].arrived + 1;
    offered := offered + 1;
    if !reference[x].ended then
      if reference[x].cursor + steps >= ENTRIES then
        reference[x].ended := true;
        reference[x].cursor := ENTRIES - 1;
      else
        reference[x].cursor := reference[x].cursor + steps + (ends ? 1 : 0);
      endif;
    endif;
  elsif replay_start then
    pipe[1].valid := true;
    pipe[1].user := USER_REPLAY;
    pipe[1].stale := false;
    pipe[1].frame := park[source].frame;
    pipe[1].home := source;
    park[source].state := RECORD_REPLAYING;
  endif;
  if live_start | replay_start then
    since := 1;
  elsif since < SPACING then
    since := since + 1;
  endif;

  if enter = ENTER_CONFIG then
    config.pending := true;
    config.exchange := x;
    configs := configs + 1;
  endif;

  -- The intake's ready is registered, so a frame held or a record made
  -- eligible in this cycle does not stop a last header beat in the next one.
  -- A frame chosen from the queue in this cycle no longer counts. Once the
  -- last frame has arrived the register is left undefined, so that it does
  -- not split states.
  if offered = DATA_FRAMES then
    undefine intake_open;
  else
    intake_open := open_next & live_before - (popped ? 1 : 0) + (live_start ? 1 : 0) <= 1;
  endif;
end;

-- the ready register (R26), with the terms that the state before the cycle settles
function intake_ready(enter: enter_t): boolean;
begin
  switch enter
  case ENTER_NONE:
    return true;
  case ENTER_CONFIG:
    return configs < CONFIG_WRITES & !config.pending;
  case ENTER_DATA:
    if offered = DATA_FRAMES | config.pending | since != SPACING | stall then
      return false;
    else
      return intake_open;
    endif;
  endswitch;
end;

ruleset input: fill_input_t do
  rule "cycle"
    inputs_ok(input)
  ==>
  begin
    cycle(ENTER_NONE, 0, 0, 0, false, input);
  end;
endruleset;

-- A frame may start at the first byte of the entry after the cursor, or one
-- entry further on, and may end on the last byte of an entry without LAST.
ruleset x: exchange_t; steps: step_t; skip: skip_t; ends: boolean; input: fill_input_t do
  rule "last header beat"
    inputs_ok(input) & intake_ready(ENTER_DATA)
    & (skip = 0 | (skip <= SKIP & !reference[x].ended & reference[x].cursor < ENTRIES - 1))
    & (!ends | (ENDS = 1 & !reference[x].ended
                & reference[x].cursor + skip + steps < ENTRIES - 1))
  ==>
  begin
    cycle(ENTER_DATA, x, steps, skip, ends, input);
  end;
endruleset;

ruleset x: exchange_t; input: fill_input_t do
  rule "context write"
    inputs_ok(input) & intake_ready(ENTER_CONFIG)
  ==>
  begin
    cycle(ENTER_CONFIG, x, 0, 0, false, input);
  end;
endruleset;

rule "all frames done"
  offered = DATA_FRAMES & configs = CONFIG_WRITES & !config.pending & pipeline_empty()
  & fill.state = FILL_IDLE & !buffer.valid & !prefetch.valid
  & (forall b: bank_t do park[b].state = RECORD_FREE endforall)
  & (forall t: tag_t do fetch[t].state = TAG_FREE endforall)
==>
begin
  for x: exchange_t do
    assert reference[x].done = reference[x].arrived "frame lost";
    assert context[x].in_error = reference[x].ended "run past the SGL end not marked";
    assert context[x].cursor = reference[x].cursor "context differs from arrival-order translation";
    assert context[x].generation = reference[x].generation "context write lost";
  endfor;
  initialize();
end;

invariant "a parking bank holds one frame"
  forall b1: bank_t do forall b2: bank_t do
    (b1 != b2 & live_record(b1) & live_record(b2))
    -> !(park[b1].frame.exchange = park[b2].frame.exchange & park[b1].frame.seq = park[b2].frame.seq)
  endforall endforall;

function reads_ahead(): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid & pipe[s].user = USER_AHEAD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "a walk probe is alone in the pipeline"
  forall s1: stage_t do forall s2: stage_t do
    (s1 != s2 & pipe[s1].valid & (pipe[s1].user = USER_SEEK | pipe[s1].user = USER_ENTRY))
    -> !translator_probe(pipe[s2])
  endforall endforall;

function reads_lead(): 0..6;
var n: 0..6;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid & pipe[s].user = USER_LEAD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "the window counts every read ahead in flight"
  reads_ahead() + ahead.lead = ahead.flight + ahead.skip;

invariant "the lead reads of the window are in flight"
  ahead.lead <= ahead.flight & ahead.lead <= reads_lead();

invariant "the window holds at most its depth"
  ahead.count + ahead.flight <= AHEAD_DEPTH;

invariant "nothing is read ahead past the end of the window"
  ahead.tried -> ahead.flight = 0;

invariant "a waiting frame is the oldest of its exchange"
  forall b: bank_t do
    (park[b].state = RECORD_WAITING | park[b].state = RECORD_READY | park[b].state = RECORD_REPLAYING)
    -> is_head(b)
  endforall;


-- fill set blocked by frames queued behind the held frame

function fill_waits(): boolean;
begin
  return buffer.valid | fill.state = FILL_HELD;
end;

function waiting_line(): line_t;
begin
  if fill.state = FILL_HELD then
    return fetch[fill.tag].line;
  endif;
  return fetch[buffer.tag].line;
end;

-- every bank is taken by a frame that waits for line l, or by one parked
-- behind such a frame
function banks_wait_for(l: line_t): boolean;
begin
  return forall b: bank_t do
           (park[b].state = RECORD_WAITING & park[b].line = l)
           | (park[b].state = RECORD_BEHIND
              & exists c: bank_t do
                  park[c].state = RECORD_WAITING & park[c].line = l
                  & park[c].frame.exchange = park[b].frame.exchange
                endexists)
         endforall;
end;

function held_waits_for(l: line_t): boolean;
begin
  if !held.valid then
    return false;
  elsif held.for_line then
    return held.line = l;
  else
    return banks_wait_for(l);
  endif;
end;

invariant "a waiting fill is not blocked by frames queued behind the frame that waits for it"
  !(fill_waits() & held_waits_for(waiting_line())
    & forall w: way_t do
        cache[w].valid & pinned(w) & !pinned_by(w, false)
      endforall);
