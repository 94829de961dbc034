-- SGL miss, park, replay, fill and configuration-write protocol of rxdma

const
  EXCHANGES: 3;
  LINES: 3;
  WAYS: 2;
  BANKS: 3;
  TAGS: 2;
  DATA_FRAMES: 4;
  CONFIG_WRITES: 0;
  FETCH_FAILURES: 0;
  ENTRIES: 4;
  FRAME_STEPS: 2;
  -- frames may end on the last byte of an entry
  FRAME_ENDS: 0;
  PREFETCH: 1;

  -- planted faults, all 0 for the real run
  FAULT_EVICT_PINNED: 0;
  FAULT_LATE_INVALIDATE: 0;
  FAULT_NO_CANCEL: 0;
  FAULT_NO_GENERATION: 0;
  FAULT_NO_PREEMPT: 0;
  FAULT_NO_PARK_BEHIND: 0;

type
  exchange_t: 0..EXCHANGES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  bank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  reach_t: 0..ENTRIES;
  step_t: 1..FRAME_STEPS;
  count_t: 0..DATA_FRAMES;
  generation_t: 0..CONFIG_WRITES;

  -- last = ENTRIES means the frame runs past the LAST entry. A frame with
  -- at_end ends on the last byte of the entry before last, and its cursor
  -- moves on to last without reading it.
  frame_t: record
    exchange: exchange_t;
    seq: count_t;
    generation: generation_t;
    first: entry_t;
    last: reach_t;
    at: entry_t;
    at_end: boolean;
  end;

  context_t: record
    cursor: entry_t;
    generation: generation_t;
    in_error: boolean;
  end;

  -- arrival-order translation, the outcome every frame is held to
  reference_t: record
    cursor: entry_t;
    ended: boolean;
    failed: boolean;
    generation: generation_t;
    arrived: count_t;
    done: count_t;
  end;

  cache_way_t: record
    valid: boolean;
    line: line_t;
    data: line_t;
    complete: boolean;
  end;

  tag_state_t: enum { TAG_FREE, TAG_BUSY, TAG_QUARANTINE };

  -- discard: no frame waited for the read at a context write
  tag_entry_t: record
    state: tag_state_t;
    line: line_t;
    owed: boolean;
    discard: boolean;
  end;

  completion_t: record
    full: boolean;
    tag: tag_t;
    ok: boolean;
  end;

  fill_state_t: enum { FILL_IDLE, FILL_HELD, FILL_DATA };

  fill_t: record
    state: fill_state_t;
    line: line_t;
    way: way_t;
  end;

  park_state_t: enum { PARK_FREE, PARK_BEHIND, PARK_WAIT, PARK_REPLAY };

  park_t: record
    state: park_state_t;
    frame: frame_t;
    line: line_t;
  end;

  walk_state_t: enum { WALK_NONE, WALK_ACTIVE, WALK_CROSS, WALK_STALLED };

  walk_t: record
    state: walk_state_t;
    frame: frame_t;
    way: way_t;
    line: line_t;
    bank: bank_t;
  end;

  head_kind_t: enum { HEAD_NONE, HEAD_DATA };

  head_t: record
    kind: head_kind_t;
    exchange: exchange_t;
    steps: step_t;
    ends: boolean;
  end;

var
  head: head_t;
  offered: count_t;
  configs: 0..CONFIG_WRITES;
  failures: 0..FETCH_FAILURES;
  context: array [exchange_t] of context_t;
  reference: array [exchange_t] of reference_t;
  cache: array [way_t] of cache_way_t;
  tags: array [tag_t] of tag_entry_t;
  completion: completion_t;
  fill: fill_t;
  park: array [bank_t] of park_t;
  live: walk_t;
  replay: walk_t;

-- SGL layout

function sgl_line(x: exchange_t; e: entry_t): line_t;
begin
  return (x + e / 2) % LINES;
end;

-- cache and fetch table views

function resident(l: line_t): boolean;
begin
  for w: way_t do
    if cache[w].valid then
      if cache[w].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function way_of(l: line_t): way_t;
begin
  for w: way_t do
    if cache[w].valid then
      if cache[w].line = l then
        return w;
      endif;
    endif;
  endfor;
  error "way_of on a line that is not resident";
end;

function requested(l: line_t): boolean;
begin
  for t: tag_t do
    if tags[t].state = TAG_BUSY then
      if tags[t].line = l & !tags[t].discard then
        return true;
      endif;
    endif;
  endfor;
  if fill.state != FILL_IDLE then
    if fill.line = l then
      return true;
    endif;
  endif;
  return false;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do tags[t].state = TAG_FREE endexists;
end;

function wanted(l: line_t): boolean;
begin
  if live.state = WALK_STALLED then
    if live.line = l then
      return true;
    endif;
  endif;
  for b: bank_t do
    if park[b].state = PARK_WAIT then
      if park[b].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pinned(w: way_t): boolean;
begin
  if live.state = WALK_ACTIVE | live.state = WALK_CROSS then
    if live.way = w then
      return true;
    endif;
  endif;
  if replay.state = WALK_ACTIVE | replay.state = WALK_CROSS then
    if replay.way = w then
      return true;
    endif;
  endif;
  if cache[w].valid then
    return wanted(cache[w].line);
  endif;
  return false;
end;

-- parking views

function free_bank_exists(): boolean;
begin
  return exists b: bank_t do park[b].state = PARK_FREE endexists;
end;

function free_bank(): bank_t;
begin
  for b: bank_t do
    if park[b].state = PARK_FREE then
      return b;
    endif;
  endfor;
  error "no parking bank free";
end;

function parked(x: exchange_t): boolean;
begin
  for b: bank_t do
    if park[b].state != PARK_FREE then
      if park[b].frame.exchange = x then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function is_head(b: bank_t): boolean;
begin
  for other: bank_t do
    if other != b & park[other].state != PARK_FREE then
      if park[other].frame.exchange = park[b].frame.exchange
         & park[other].frame.seq < park[b].frame.seq then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- frame bookkeeping

procedure clear_walk(var walk: walk_t);
begin
  walk.state := WALK_NONE;
  undefine walk.frame;
  undefine walk.way;
  undefine walk.line;
  undefine walk.bank;
end;

procedure clear_bank(b: bank_t);
begin
  park[b].state := PARK_FREE;
  undefine park[b].frame;
  undefine park[b].line;
end;

procedure park_frame(f: frame_t; state: park_state_t; l: line_t);
var b: bank_t;
begin
  b := free_bank();
  park[b].state := state;
  park[b].frame := f;
  if state = PARK_WAIT then
    park[b].line := l;
  endif;
end;

procedure start_translation(f: frame_t);
begin
  assert reference[f.exchange].done = f.seq "frame translated ahead of an earlier frame of its exchange";
  assert context[f.exchange].generation = f.generation "frame translated with a context written after it";
end;

procedure finish(f: frame_t);
begin
  assert reference[f.exchange].done = f.seq "frames of one exchange finish out of arrival order";
  reference[f.exchange].done := reference[f.exchange].done + 1;
end;

procedure write_back(f: frame_t; cursor: entry_t; ended: boolean);
var x: exchange_t;
begin
  x := f.exchange;
  if FAULT_NO_GENERATION = 0 & context[x].generation != f.generation then
    return;
  endif;
  assert context[x].generation = f.generation "older context written back over a newer one";
  context[x].cursor := cursor;
  if ended then
    context[x].in_error := true;
  endif;
end;

procedure read_entry(f: frame_t; w: way_t);
var l: line_t;
begin
  l := sgl_line(f.exchange, f.at);
  assert !isundefined(cache[w].data) "entry read from a way that was never filled";
  assert cache[w].data = l "entry read from another line";
  assert cache[w].complete "entry read from a line still being filled";
end;

procedure request_line(l: line_t);
begin
  for t: tag_t do
    if tags[t].state = TAG_FREE then
      tags[t].state := TAG_BUSY;
      tags[t].line := l;
      tags[t].owed := true;
      tags[t].discard := false;
      return;
    endif;
  endfor;
end;

procedure prefetch(l: line_t);
begin
  if PREFETCH = 1 & !resident(l) & !requested(l) then
    request_line(l);
  endif;
end;

procedure line_failed(l: line_t);
var x: exchange_t;
begin
  for b: bank_t do
    if park[b].state = PARK_WAIT then
      if park[b].line = l then
        x := park[b].frame.exchange;
        context[x].in_error := true;
        reference[x].failed := true;
        finish(park[b].frame);
        clear_bank(b);
      endif;
    endif;
  endfor;
  if live.state = WALK_STALLED then
    if live.line = l then
      x := live.frame.exchange;
      context[x].in_error := true;
      reference[x].failed := true;
      finish(live.frame);
      clear_walk(live);
    endif;
  endif;
end;

-- translator walk, shared by live frames and replays

procedure walk_read(var walk: walk_t; replaying: boolean);
var f: frame_t;
begin
  f := walk.frame;
  read_entry(f, walk.way);

  if f.at % 2 = 1 & f.at != ENTRIES - 1 then
    prefetch(sgl_line(f.exchange, f.at + 1));
  endif;

  if f.at = f.last | f.at = ENTRIES - 1 | (f.at_end & f.at + 1 = f.last) then
    write_back(f, f.last < ENTRIES ? f.last : f.at, f.last = ENTRIES);
    finish(f);
    if replaying then
      assert park[walk.bank].state = PARK_REPLAY "replay frees a bank it does not own";
      assert park[walk.bank].frame.seq = f.seq & park[walk.bank].frame.exchange = f.exchange
        "replay frees another frame's bank";
      clear_bank(walk.bank);
    endif;
    clear_walk(walk);
  elsif f.at % 2 = 0 then
    walk.frame.at := f.at + 1;
  else
    walk.state := WALK_CROSS;
  endif;
end;

procedure walk_cross(var walk: walk_t; replaying: boolean);
var f: frame_t;
    l: line_t;
begin
  f := walk.frame;
  l := sgl_line(f.exchange, f.at + 1);
  if resident(l) then
    walk.state := WALK_ACTIVE;
    walk.way := way_of(l);
    walk.frame.at := f.at + 1;
    return;
  endif;

  -- line missing: the rest of the frame parks with its resume point
  write_back(f, f.at, false);
  f.at := f.at + 1;
  if replaying then
    park[walk.bank].state := PARK_WAIT;
    park[walk.bank].frame := f;
    park[walk.bank].line := l;
    clear_walk(walk);
  elsif free_bank_exists() then
    park_frame(f, PARK_WAIT, l);
    clear_walk(walk);
  else
    walk.state := WALK_STALLED;
    walk.frame := f;
    walk.line := l;
    undefine walk.way;
  endif;
end;

procedure initialize();
begin
  undefine head;
  head.kind := HEAD_NONE;
  offered := 0;
  configs := 0;
  failures := 0;
  for x: exchange_t do
    context[x].cursor := 0;
    context[x].generation := 0;
    context[x].in_error := false;
    reference[x].cursor := 0;
    reference[x].ended := false;
    reference[x].failed := false;
    reference[x].generation := 0;
    reference[x].arrived := 0;
    reference[x].done := 0;
  endfor;
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
    cache[w].complete := false;
  endfor;
  for t: tag_t do
    undefine tags[t];
    tags[t].state := TAG_FREE;
    tags[t].owed := false;
  endfor;
  undefine completion;
  completion.full := false;
  undefine fill;
  fill.state := FILL_IDLE;
  for b: bank_t do
    clear_bank(b);
  endfor;
  clear_walk(live);
  clear_walk(replay);
end;

startstate "reset"
begin
  initialize();
end;

-- frame stream and lookup

-- A frame is drawn from the stream when it can be looked up. Only a frame that
-- must park behind its exchange with no bank free holds the stream head.
function can_look_up(x: exchange_t): boolean;
begin
  return live.state = WALK_NONE & replay.state = WALK_NONE
         & (!parked(x) | free_bank_exists() | FAULT_NO_PARK_BEHIND = 1);
end;

procedure look_up(x: exchange_t; steps: step_t; ends: boolean);
var f: frame_t;
    l: line_t;
begin
  f.exchange := x;
  f.at_end := ends;
  f.seq := reference[x].arrived;
  f.generation := reference[x].generation;
  f.first := reference[x].cursor;
  f.at := reference[x].cursor;
  if f.first + steps >= ENTRIES then
    f.last := ENTRIES;
  else
    f.last := f.first + steps;
  endif;

  reference[x].arrived := reference[x].arrived + 1;
  if !reference[x].ended then
    if f.last = ENTRIES then
      reference[x].ended := true;
      reference[x].cursor := ENTRIES - 1;
    else
      reference[x].cursor := f.last;
    endif;
  endif;

  if parked(x) & FAULT_NO_PARK_BEHIND = 0 then
    park_frame(f, PARK_BEHIND, 0);
  elsif context[x].in_error then
    finish(f);
  else
    start_translation(f);
    assert context[x].cursor = f.first "lookup reads a stale cursor";
    l := sgl_line(x, f.first);
    if resident(l) then
      live.state := WALK_ACTIVE;
      live.frame := f;
      live.way := way_of(l);
    elsif free_bank_exists() then
      park_frame(f, PARK_WAIT, l);
    else
      live.state := WALK_STALLED;
      live.frame := f;
      live.line := l;
    endif;
  endif;
end;

-- A frame that ends on an entry's last byte needs an entry without LAST there.
function ends_ok(x: exchange_t; steps: step_t; ends: boolean): boolean;
begin
  return !ends | (FRAME_ENDS = 1 & !reference[x].ended & reference[x].cursor + steps <= ENTRIES - 1);
end;

ruleset x: exchange_t; steps: step_t; ends: boolean do
  rule "data frame looked up"
    head.kind = HEAD_NONE & offered < DATA_FRAMES & can_look_up(x) & ends_ok(x, steps, ends)
  ==>
  begin
    offered := offered + 1;
    look_up(x, steps, ends);
  end;

  rule "data frame held at the intake"
    head.kind = HEAD_NONE & offered < DATA_FRAMES
    & live.state = WALK_NONE & replay.state = WALK_NONE & !can_look_up(x)
    & ends_ok(x, steps, ends)
  ==>
  begin
    offered := offered + 1;
    head.kind := HEAD_DATA;
    head.exchange := x;
    head.steps := steps;
    head.ends := ends;
  end;
endruleset;

rule "held frame looked up"
  head.kind = HEAD_DATA & can_look_up(head.exchange)
==>
var x: exchange_t;
    steps: step_t;
    ends: boolean;
begin
  x := head.exchange;
  steps := head.steps;
  ends := head.ends;
  undefine head;
  head.kind := HEAD_NONE;
  look_up(x, steps, ends);
end;

-- configuration write, ordered with the frames of its exchange

ruleset x: exchange_t do
  -- A fill in progress ends before the line sweep of the write.
  rule "context write executed"
    head.kind = HEAD_NONE & configs < CONFIG_WRITES & live.state = WALK_NONE
    & !((replay.state = WALK_ACTIVE | replay.state = WALK_CROSS) & replay.frame.exchange = x)
    & fill.state != FILL_DATA
  ==>
  begin
    configs := configs + 1;

    if FAULT_NO_CANCEL = 0 then
      for s: count_t do
        for b: bank_t do
          if park[b].state != PARK_FREE then
            if park[b].frame.exchange = x & park[b].frame.seq = s then
              finish(park[b].frame);
              clear_bank(b);
            endif;
          endif;
        endfor;
      endfor;
    endif;

    context[x].cursor := 0;
    context[x].generation := context[x].generation + 1;
    context[x].in_error := false;
    reference[x].cursor := 0;
    reference[x].ended := false;
    reference[x].failed := false;
    reference[x].generation := reference[x].generation + 1;

    -- line sweep: unpinned lines go, reads that no frame waits for are discarded
    for w: way_t do
      if cache[w].valid & !pinned(w) then
        cache[w].valid := false;
        undefine cache[w].line;
      endif;
    endfor;
    for t: tag_t do
      if tags[t].state = TAG_BUSY then
        if !wanted(tags[t].line) then
          tags[t].discard := true;
        endif;
      endif;
    endfor;
    if fill.state = FILL_HELD then
      if !wanted(fill.line) then
        undefine fill;
        fill.state := FILL_IDLE;
      endif;
    endif;
  end;
endruleset;

-- translator

rule "live frame reads an entry"
  live.state = WALK_ACTIVE
==>
begin
  walk_read(live, false);
end;

rule "live frame leaves its line"
  live.state = WALK_CROSS
==>
begin
  walk_cross(live, false);
end;

rule "stalled live frame resumes"
  live.state = WALK_STALLED & replay.state = WALK_NONE & resident(live.line)
==>
begin
  live.state := WALK_ACTIVE;
  live.way := way_of(live.line);
  undefine live.line;
end;

rule "replay reads an entry"
  replay.state = WALK_ACTIVE
==>
begin
  walk_read(replay, true);
end;

rule "replay leaves its line"
  replay.state = WALK_CROSS
==>
begin
  walk_cross(replay, true);
end;

-- replay selection, in order within each exchange only

ruleset b: bank_t do
  rule "replay starts"
    (park[b].state = PARK_BEHIND | park[b].state = PARK_WAIT)
    & is_head(b)
    & replay.state = WALK_NONE
    & (live.state = WALK_NONE | (live.state = WALK_STALLED & FAULT_NO_PREEMPT = 0))
    & (park[b].state = PARK_BEHIND | resident(park[b].line))
  ==>
  var f: frame_t;
      x: exchange_t;
      l: line_t;
  begin
    f := park[b].frame;
    x := f.exchange;

    if (FAULT_NO_GENERATION = 0 & context[x].generation != f.generation) | context[x].in_error then
      finish(f);
      clear_bank(b);
      return;
    endif;

    start_translation(f);
    if park[b].state = PARK_BEHIND then
      assert context[x].cursor = f.first "replay reads a stale cursor";
      l := sgl_line(x, f.first);
      if !resident(l) then
        park[b].state := PARK_WAIT;
        park[b].line := l;
        return;
      endif;
    else
      assert (f.at = f.first & context[x].cursor = f.at)
             | (f.at > f.first & context[x].cursor + 1 = f.at) "replay resumes at the wrong entry";
      l := park[b].line;
    endif;

    park[b].state := PARK_REPLAY;
    undefine park[b].line;
    replay.state := WALK_ACTIVE;
    replay.frame := f;
    replay.way := way_of(l);
    replay.bank := b;
  end;
endruleset;

-- fetch table and PCIe side

ruleset l: line_t do
  rule "line read issued"
    wanted(l) & !resident(l) & !requested(l) & free_tag_exists()
  ==>
  begin
    request_line(l);
  end;
endruleset;

ruleset t: tag_t; ok: boolean do
  rule "completion sent"
    tags[t].owed & !completion.full & (ok | failures < FETCH_FAILURES)
  ==>
  begin
    completion.full := true;
    completion.tag := t;
    completion.ok := ok;
    tags[t].owed := false;
    if !ok then
      failures := failures + 1;
    endif;
  end;
endruleset;

ruleset t: tag_t do
  rule "completion timeout"
    tags[t].state = TAG_BUSY & failures < FETCH_FAILURES
  ==>
  var l: line_t;
  begin
    l := tags[t].line;
    tags[t].state := TAG_QUARANTINE;
    undefine tags[t].line;
    failures := failures + 1;
    if !tags[t].discard then
      line_failed(l);
    endif;
    undefine tags[t].discard;
  end;

  -- the PCIe core is assumed to deliver nothing for a tag after its quarantine
  rule "quarantine ends"
    tags[t].state = TAG_QUARANTINE & !(completion.full & completion.tag = t)
  ==>
  begin
    tags[t].state := TAG_FREE;
    tags[t].owed := false;
    undefine tags[t].discard;
  end;
endruleset;

-- line fill

rule "completion received"
  completion.full & fill.state = FILL_IDLE
==>
var t: tag_t;
    ok: boolean;
    l: line_t;
begin
  t := completion.tag;
  ok := completion.ok;
  undefine completion;
  completion.full := false;

  switch tags[t].state
  case TAG_FREE:
    error "completion for a tag that is not outstanding";
  case TAG_QUARANTINE:
    -- late completion, discarded
  case TAG_BUSY:
    l := tags[t].line;
    tags[t].state := TAG_FREE;
    undefine tags[t].line;
    if tags[t].discard then
      -- dropped without an install
    elsif ok then
      fill.state := FILL_HELD;
      fill.line := l;
    else
      line_failed(l);
    endif;
    undefine tags[t].discard;
  endswitch;
end;

ruleset w: way_t do
  rule "victim chosen"
    fill.state = FILL_HELD & (FAULT_EVICT_PINNED = 1 | !pinned(w))
    & (!cache[w].valid | forall v: way_t do cache[v].valid endforall)
  ==>
  begin
    assert !resident(fill.line) "line filled twice";
    if FAULT_LATE_INVALIDATE = 0 then
      cache[w].valid := false;
      undefine cache[w].line;
    endif;
    cache[w].data := fill.line;
    cache[w].complete := false;
    fill.way := w;
    fill.state := FILL_DATA;
  end;
endruleset;

rule "fill ends"
  fill.state = FILL_DATA
==>
begin
  cache[fill.way].complete := true;
  cache[fill.way].valid := true;
  cache[fill.way].line := fill.line;
  undefine fill;
  fill.state := FILL_IDLE;
end;

-- every frame done: check the contexts, then start again

rule "all frames done"
  head.kind = HEAD_NONE & offered = DATA_FRAMES
  & live.state = WALK_NONE & replay.state = WALK_NONE
  & fill.state = FILL_IDLE & !completion.full
  & (forall b: bank_t do park[b].state = PARK_FREE endforall)
  & (forall t: tag_t do tags[t].state = TAG_FREE endforall)
==>
begin
  for x: exchange_t do
    assert reference[x].done = reference[x].arrived "frame lost";
    if !reference[x].failed then
      assert context[x].in_error = reference[x].ended "run past the SGL end not marked";
      assert context[x].cursor = reference[x].cursor "context differs from arrival-order translation";
    endif;
  endfor;
  initialize();
end;

-- ownership

invariant "a parking bank holds one frame"
  forall b1: bank_t do forall b2: bank_t do
    (b1 != b2 & park[b1].state != PARK_FREE & park[b2].state != PARK_FREE)
    -> !(park[b1].frame.exchange = park[b2].frame.exchange & park[b1].frame.seq = park[b2].frame.seq)
  endforall endforall;

invariant "a replay owns its bank"
  (replay.state = WALK_ACTIVE | replay.state = WALK_CROSS)
  -> (park[replay.bank].state = PARK_REPLAY
      & park[replay.bank].frame.exchange = replay.frame.exchange
      & park[replay.bank].frame.seq = replay.frame.seq);

invariant "one walk per exchange"
  ((live.state = WALK_ACTIVE | live.state = WALK_CROSS | live.state = WALK_STALLED)
   & (replay.state = WALK_ACTIVE | replay.state = WALK_CROSS))
  -> live.frame.exchange != replay.frame.exchange;

invariant "a line in use by a walk stays in its way"
  ((live.state = WALK_ACTIVE | live.state = WALK_CROSS)
   -> (cache[live.way].valid & cache[live.way].line = sgl_line(live.frame.exchange, live.frame.at)))
  & ((replay.state = WALK_ACTIVE | replay.state = WALK_CROSS)
   -> (cache[replay.way].valid & cache[replay.way].line = sgl_line(replay.frame.exchange, replay.frame.at)));

invariant "a waiting frame is the oldest of its exchange"
  forall b: bank_t do
    (park[b].state = PARK_WAIT | park[b].state = PARK_REPLAY) -> is_head(b)
  endforall;
