-- Lookup pipeline of rxdma, one rule firing per core clock cycle

const
  EXCHANGES: 3;
  LINES: 3;
  WAYS: 2;
  BANKS: 3;
  TAGS: 2;
  DATA_FRAMES: 4;
  CONFIG_WRITES: 1;
  ENTRIES: 4;
  SPACING: 4;
  LATENCY: 8;
  PREFETCH: 1;

  -- planted faults, all 0 for the real run
  FAULT_NO_CURSOR_FORWARD: 0;
  FAULT_NO_PARK_FORWARD: 0;
  FAULT_NO_GENERATION: 0;
  FAULT_WRITE_BACK_COLLIDES: 0;
  FAULT_FORWARD_LOST_IN_STALL: 0;
  FAULT_SPACING_IN_STALL: 0;
  FAULT_REPLAY_BEHIND_CONFIG: 0;
  FAULT_INTAKE_IGNORES_STALL: 0;

type
  exchange_t: 0..EXCHANGES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  pair_t: 0..1;
  bank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  step_t: 0..1;
  count_t: 0..DATA_FRAMES;
  generation_t: 0..CONFIG_WRITES;
  stage_t: 1..7;
  age_t: 0..LATENCY+1;

  context_t: record
    cursor: entry_t;
    generation: generation_t;
    in_error: boolean;
  end;

  reference_t: record
    cursor: entry_t;
    ended: boolean;
    generation: generation_t;
    arrived: count_t;
    done: count_t;
  end;

  kind_t: enum { KIND_LIVE, KIND_RESUME, KIND_REPLAY, KIND_CONFIG };
  decision_t: enum { DECIDE_NONE, DECIDE_HIT, DECIDE_MISS, DECIDE_BEHIND, DECIDE_DROP };

  frame_t: record
    exchange: exchange_t;
    seq: count_t;
    generation: generation_t;
    first: entry_t;
    steps: step_t;
  end;

  -- stage 7 is the context write-back register (the translator's cursor register)
  slot_t: record
    valid: boolean;
    kind: kind_t;
    frame: frame_t;
    bank: bank_t;
    context: context_t;
    forward: boolean;
    parked_ahead: boolean;
    line: line_t;
    hit: boolean;
    way: way_t;
    decision: decision_t;
    age: age_t;
  end;

  cache_way_t: record
    valid: boolean;
    line: line_t;
    data: array [pair_t] of line_t;
  end;

  tag_entry_t: record
    busy: boolean;
    line: line_t;
  end;

  fill_state_t: enum { FILL_IDLE, FILL_HELD, FILL_PAIR0, FILL_PAIR1, FILL_VALIDATE };

  fill_t: record
    state: fill_state_t;
    line: line_t;
    way: way_t;
  end;

  park_state_t: enum { PARK_FREE, PARK_RESERVED, PARK_BEHIND, PARK_WAIT, PARK_REPLAY };

  park_t: record
    state: park_state_t;
    frame: frame_t;
    line: line_t;
  end;

  stall_state_t: enum { STALL_NONE, STALL_LINE, STALL_BANK };

  stalled_t: record
    state: stall_state_t;
    frame: frame_t;
    line: line_t;
  end;

  pipe_t: array [stage_t] of slot_t;

  tag_choice_t: 0..TAGS;

  -- what enters cycle 1 this cycle
  entry_kind_t: enum { ENTER_NONE, ENTER_DATA, ENTER_CONFIG, ENTER_REPLAY, ENTER_RESUME };

var
  pipe: pipe_t;
  since: 1..SPACING;
  context: array [exchange_t] of context_t;
  reference: array [exchange_t] of reference_t;
  cache: array [way_t] of cache_way_t;
  tags: array [tag_t] of tag_entry_t;
  fill: fill_t;
  park: array [bank_t] of park_t;
  stalled: stalled_t;
  offered: count_t;
  configs: 0..CONFIG_WRITES;

function sgl_line(x: exchange_t; e: entry_t): line_t;
begin
  return (x + e / 2) % LINES;
end;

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

function requested(l: line_t): boolean;
begin
  for t: tag_t do
    if tags[t].busy then
      if tags[t].line = l then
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

-- a waiting head, a replay not yet past its compare, or the stalled live frame
function wanted(l: line_t): boolean;
begin
  if stalled.state = STALL_LINE then
    if stalled.line = l then
      return true;
    endif;
  endif;
  for b: bank_t do
    if park[b].state = PARK_WAIT | park[b].state = PARK_REPLAY then
      if !isundefined(park[b].line) then
        if park[b].line = l then
          return true;
        endif;
      endif;
    endif;
  endfor;
  for s: stage_t do
    if pipe[s].valid & s <= 4 & pipe[s].kind = KIND_RESUME then
      if sgl_line(pipe[s].frame.exchange, pipe[s].frame.first) = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pinned(w: way_t): boolean;
begin
  if cache[w].valid then
    return wanted(cache[w].line);
  endif;
  return false;
end;

function victim_ok(v: way_t): boolean;
begin
  if pinned(v) then
    return false;
  endif;
  return !cache[v].valid | forall u: way_t do cache[u].valid endforall;
end;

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

-- the oldest parked frame of its exchange
function is_head(b: bank_t): boolean;
begin
  for other: bank_t do
    if other != b & park[other].state != PARK_FREE & park[other].state != PARK_RESERVED then
      if park[other].frame.exchange = park[b].frame.exchange
         & park[other].frame.seq < park[b].frame.seq then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function replay_ready(b: bank_t): boolean;
begin
  if !is_head(b) then
    return false;
  endif;
  if FAULT_REPLAY_BEHIND_CONFIG = 0 then
    for s: stage_t do
      if pipe[s].valid then
        if pipe[s].kind = KIND_CONFIG & pipe[s].frame.exchange = park[b].frame.exchange then
          return false;
        endif;
      endif;
    endfor;
  endif;
  if park[b].state = PARK_BEHIND then
    return true;
  endif;
  if park[b].state = PARK_WAIT then
    return resident(park[b].line);
  endif;
  return false;
end;

function resume_ready(): boolean;
begin
  switch stalled.state
  case STALL_LINE:
    return resident(stalled.line);
  case STALL_BANK:
    return free_bank_exists();
  else
    return false;
  endswitch;
end;

function can_complete(c: tag_choice_t): boolean;
begin
  if c = TAGS then
    return true;
  endif;
  return tags[c].busy & fill.state = FILL_IDLE;
end;

-- With no bank free, a live frame before its park decision may still stall,
-- and the intake must not put a frame behind it.
function may_stall(): boolean;
begin
  if FAULT_INTAKE_IGNORES_STALL = 1 | free_bank_exists() then
    return false;
  endif;
  for s: stage_t do
    if pipe[s].valid & s <= 4 then
      if pipe[s].kind = KIND_LIVE | pipe[s].kind = KIND_RESUME then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function can_enter(enter: entry_kind_t; source: bank_t): boolean;
begin
  if enter = ENTER_NONE then
    return true;
  endif;
  if since != SPACING | pipe[1].valid then
    return false;
  endif;
  switch enter
  case ENTER_DATA:
    return offered < DATA_FRAMES & stalled.state = STALL_NONE & !may_stall();
  case ENTER_CONFIG:
    return configs < CONFIG_WRITES & stalled.state = STALL_NONE & !may_stall();
  case ENTER_REPLAY:
    if park[source].state = PARK_FREE | park[source].state = PARK_RESERVED then
      return false;
    endif;
    return replay_ready(source);
  case ENTER_RESUME:
    return resume_ready();
  else
    return false;
  endswitch;
end;

procedure clear_slot(s: stage_t);
begin
  undefine pipe[s];
  pipe[s].valid := false;
end;

procedure clear_bank(b: bank_t);
begin
  undefine park[b];
  park[b].state := PARK_FREE;
end;

procedure finish(f: frame_t);
begin
  assert reference[f.exchange].done = f.seq "frames of one exchange finish out of arrival order";
  reference[f.exchange].done := reference[f.exchange].done + 1;
end;

procedure request_line(l: line_t);
begin
  for t: tag_t do
    if !tags[t].busy then
      tags[t].busy := true;
      tags[t].line := l;
      return;
    endif;
  endfor;
end;

-- cycle 7: write the context back, park, finish or cancel

procedure write_back();
var x: exchange_t;
    f: frame_t;
    b: bank_t;
begin
  f := pipe[7].frame;
  x := f.exchange;
  switch pipe[7].decision
  case DECIDE_HIT:
    assert context[x].generation = f.generation "older context written back over a newer one";
    context[x] := pipe[7].context;
    finish(f);
    if pipe[7].kind = KIND_REPLAY then
      b := pipe[7].bank;
      assert park[b].state = PARK_REPLAY & park[b].frame.exchange = x & park[b].frame.seq = f.seq
        "replay frees a bank it does not own";
      clear_bank(b);
    endif;

  case DECIDE_DROP:
    finish(f);
    if pipe[7].kind = KIND_REPLAY then
      b := pipe[7].bank;
      assert park[b].state = PARK_REPLAY & park[b].frame.seq = f.seq "replay frees a bank it does not own";
      clear_bank(b);
    endif;

  case DECIDE_MISS, DECIDE_BEHIND:
    b := pipe[7].bank;
    if pipe[7].kind = KIND_REPLAY then
      assert park[b].state = PARK_REPLAY & park[b].frame.seq = f.seq "replay parks in a bank it does not own";
    else
      assert park[b].state = PARK_RESERVED & park[b].frame.seq = f.seq "frame parks in a bank it did not reserve";
    endif;
    park[b].frame := f;
    if pipe[7].decision = DECIDE_MISS then
      park[b].state := PARK_WAIT;
      park[b].line := pipe[7].line;
    else
      park[b].state := PARK_BEHIND;
      undefine park[b].line;
    endif;

  case DECIDE_NONE:
    assert pipe[7].kind = KIND_CONFIG "frame reached write-back undecided";
    for s: count_t do
      for c: bank_t do
        if park[c].state = PARK_BEHIND | park[c].state = PARK_WAIT then
          if park[c].frame.exchange = x & park[c].frame.seq = s then
            finish(park[c].frame);
            clear_bank(c);
          endif;
        endif;
      endfor;
    endfor;
    context[x] := pipe[7].context;
  endswitch;
  clear_slot(7);
end;

-- cycle 4: tag compare, park decision and entry read

procedure decide();
var f: frame_t;
    x: exchange_t;
    e: entry_t;
begin
  f := pipe[4].frame;
  x := f.exchange;
  e := pipe[4].context.cursor;

  if pipe[4].kind = KIND_CONFIG then
    pipe[4].decision := DECIDE_NONE;
    return;
  endif;

  if pipe[4].kind = KIND_REPLAY then
    if (FAULT_NO_GENERATION = 0 & pipe[4].context.generation != f.generation)
       | pipe[4].context.in_error then
      pipe[4].decision := DECIDE_DROP;
      return;
    endif;
  else
    if pipe[4].parked_ahead then
      pipe[4].decision := DECIDE_BEHIND;
    elsif pipe[4].context.in_error then
      pipe[4].decision := DECIDE_DROP;
      return;
    elsif pipe[4].hit then
      pipe[4].decision := DECIDE_HIT;
    else
      pipe[4].decision := DECIDE_MISS;
    endif;
    if pipe[4].decision != DECIDE_HIT then
      -- a live frame that must park and finds no bank stalls the intake
      if free_bank_exists() then
        pipe[4].bank := free_bank();
        park[pipe[4].bank].state := PARK_RESERVED;
        park[pipe[4].bank].frame := f;
      else
        stalled.frame := f;
        if pipe[4].decision = DECIDE_MISS then
          stalled.state := STALL_LINE;
          stalled.line := pipe[4].line;
        else
          stalled.state := STALL_BANK;
        endif;
        clear_slot(4);
      endif;
      return;
    endif;
  endif;

  if !pipe[4].hit then
    pipe[4].decision := DECIDE_MISS;
    return;
  endif;

  pipe[4].decision := DECIDE_HIT;
  assert e = f.first "lookup reads a stale cursor";
  assert pipe[4].context.generation = f.generation "frame translated with a context written after it";
  assert cache[pipe[4].way].data[e % 2] = sgl_line(x, e) "entry read from another line";
end;

-- cycle 6: the translator computes the new cursor

procedure translate();
var x: exchange_t;
    e: entry_t;
begin
  x := pipe[6].frame.exchange;
  if pipe[6].kind = KIND_CONFIG then
    pipe[6].context.cursor := 0;
    pipe[6].context.generation := pipe[6].context.generation + 1;
    pipe[6].context.in_error := false;
    return;
  endif;
  if pipe[6].decision != DECIDE_HIT then
    return;
  endif;

  if pipe[6].kind = KIND_LIVE | pipe[6].kind = KIND_RESUME then
    assert pipe[6].age <= LATENCY "hit reaches the translator late";
  endif;

  e := pipe[6].context.cursor;
  if e % 2 = 1 & e != ENTRIES - 1 & PREFETCH = 1 then
    if !resident(sgl_line(x, e + 1)) & !requested(sgl_line(x, e + 1)) then
      request_line(sgl_line(x, e + 1));
    endif;
  endif;
  if e + pipe[6].frame.steps >= ENTRIES then
    pipe[6].context.in_error := true;
  else
    pipe[6].context.cursor := e + pipe[6].frame.steps;
  endif;
end;

-- cycle 2: forwarding compare against the frames ahead

procedure compare(ahead: pipe_t);
var x: exchange_t;
    found: boolean;
begin
  x := pipe[2].frame.exchange;
  found := false;
  for s: stage_t do
    if s > 2 & !found & ahead[s].valid then
      if ahead[s].frame.exchange = x then
        found := true;
        assert s >= 6 "two frames of one exchange closer than the frame spacing";
        if FAULT_NO_CURSOR_FORWARD = 0 then
          if s = 6 then
            pipe[2].forward := true;
          else
            pipe[2].context := ahead[7].context;
          endif;
        endif;
        if FAULT_NO_PARK_FORWARD = 0 then
          if ahead[s].decision = DECIDE_MISS | ahead[s].decision = DECIDE_BEHIND then
            pipe[2].parked_ahead := true;
          endif;
        endif;
      endif;
    endif;
  endfor;
  for b: bank_t do
    if park[b].state = PARK_BEHIND | park[b].state = PARK_WAIT then
      if park[b].frame.exchange = x then
        pipe[2].parked_ahead := true;
      endif;
    endif;
  endfor;
end;

procedure initialize();
begin
  for s: stage_t do
    clear_slot(s);
  endfor;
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
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  endfor;
  for t: tag_t do
    undefine tags[t];
    tags[t].busy := false;
  endfor;
  undefine fill;
  fill.state := FILL_IDLE;
  for b: bank_t do
    clear_bank(b);
  endfor;
  undefine stalled;
  stalled.state := STALL_NONE;
  offered := 0;
  configs := 0;
end;

startstate "reset"
begin
  initialize();
end;

-- One firing is one clock cycle. The parameters are the cycle's inputs: what
-- enters cycle 1, which outstanding read completes, and the victim way.
procedure cycle(enter: entry_kind_t; x: exchange_t; steps: step_t; source: bank_t;
                completes: tag_choice_t; victim: way_t);
var take_victim: boolean;
    tag_write: boolean;
    stall: boolean;
    ahead: pipe_t;
    read_value: context_t;
    pair: pair_t;
    ram_read: boolean;
    l: line_t;
begin
    -- fill and tag port
    ahead := pipe;
    take_victim := fill.state = FILL_HELD & victim_ok(victim);
    tag_write := take_victim | fill.state = FILL_VALIDATE;
    stall := tag_write & pipe[3].valid;

    -- context RAM port: a read wins, the write-back waits in its register
    ram_read := pipe[1].valid & !stall;
    if ram_read then
      read_value := context[pipe[1].frame.exchange];
    endif;
    if pipe[7].valid then
      if !ram_read | FAULT_WRITE_BACK_COLLIDES = 1 then
        write_back();
      endif;
    endif;

    -- cycles 6 and 5
    if pipe[6].valid then
      assert !pipe[7].valid "write-back register still full";
      translate();
      pipe[7] := pipe[6];
      clear_slot(6);
    endif;
    if pipe[5].valid then
      pipe[6] := pipe[5];
      clear_slot(5);
    endif;

    -- cycle 4
    if pipe[4].valid then
      decide();
      if pipe[4].valid then
        pipe[5] := pipe[4];
        clear_slot(4);
      endif;
    endif;

    -- The forwarded cursor is taken in the first cycle in cycle 3 even when
    -- the stage holds for a tag write, because the write-back register moves on.
    if pipe[3].valid & pipe[3].forward & FAULT_FORWARD_LOST_IN_STALL = 0 then
      pipe[3].context := ahead[7].context;
      pipe[3].forward := false;
    endif;

    -- cycles 3, 2 and 1 hold while a fill writes the tags
    if !stall then
      if pipe[3].valid then
        if pipe[3].forward then
          pipe[3].context := ahead[7].context;
          pipe[3].forward := false;
        endif;
        l := sgl_line(pipe[3].frame.exchange, pipe[3].context.cursor);
        pipe[3].line := l;
        pipe[3].hit := false;
        for w: way_t do
          if cache[w].valid then
            if cache[w].line = l then
              pipe[3].hit := true;
              pipe[3].way := w;
            endif;
          endif;
        endfor;
        pipe[4] := pipe[3];
        clear_slot(3);
      endif;
      if pipe[2].valid then
        compare(ahead);
        pipe[3] := pipe[2];
        clear_slot(2);
      endif;
      if pipe[1].valid then
        pipe[2] := pipe[1];
        pipe[2].context := read_value;
        clear_slot(1);
      endif;
    endif;
    for s: stage_t do
      if pipe[s].valid & s <= 6 then
        if pipe[s].age <= LATENCY then
          pipe[s].age := pipe[s].age + 1;
        endif;
      endif;
    endfor;

    -- line fill
    switch fill.state
    case FILL_HELD:
      if take_victim then
        cache[victim].valid := false;
        undefine cache[victim].line;
        fill.way := victim;
        fill.state := FILL_PAIR0;
      endif;
    case FILL_PAIR0, FILL_PAIR1:
      -- an entry read in cycle 4 wins its bank pair
      if fill.state = FILL_PAIR0 then
        pair := 0;
      else
        pair := 1;
      endif;
      if !(pipe[5].valid & pipe[5].decision = DECIDE_HIT & pipe[5].context.cursor % 2 = pair) then
        if fill.state = FILL_PAIR0 then
          cache[fill.way].data[0] := fill.line;
          fill.state := FILL_PAIR1;
        else
          cache[fill.way].data[1] := fill.line;
          fill.state := FILL_VALIDATE;
        endif;
      endif;
    case FILL_VALIDATE:
      cache[fill.way].valid := true;
      cache[fill.way].line := fill.line;
      undefine fill;
      fill.state := FILL_IDLE;
    endswitch;

    if completes != TAGS then
      fill.state := FILL_HELD;
      fill.line := tags[completes].line;
      tags[completes].busy := false;
      undefine tags[completes].line;
    endif;

    -- demand reads
    for m: line_t do
      if wanted(m) & !resident(m) & !requested(m) then
        request_line(m);
      endif;
    endfor;

    -- cycle 1
    if enter != ENTER_NONE then
      since := 1;
      pipe[1].valid := true;
      pipe[1].forward := false;
      pipe[1].parked_ahead := false;
      pipe[1].decision := DECIDE_NONE;
      pipe[1].age := 1;
      switch enter
      case ENTER_DATA:
        offered := offered + 1;
        pipe[1].kind := KIND_LIVE;
        pipe[1].frame.exchange := x;
        pipe[1].frame.seq := reference[x].arrived;
        pipe[1].frame.generation := reference[x].generation;
        pipe[1].frame.first := reference[x].cursor;
        pipe[1].frame.steps := steps;
        reference[x].arrived := reference[x].arrived + 1;
        if !reference[x].ended then
          if reference[x].cursor + steps >= ENTRIES then
            reference[x].ended := true;
          else
            reference[x].cursor := reference[x].cursor + steps;
          endif;
        endif;
      case ENTER_CONFIG:
        configs := configs + 1;
        pipe[1].kind := KIND_CONFIG;
        pipe[1].frame.exchange := x;
        pipe[1].frame.seq := 0;
        pipe[1].frame.generation := reference[x].generation;
        pipe[1].frame.first := 0;
        pipe[1].frame.steps := 0;
        reference[x].cursor := 0;
        reference[x].ended := false;
        reference[x].generation := reference[x].generation + 1;
      case ENTER_REPLAY:
        pipe[1].kind := KIND_REPLAY;
        pipe[1].frame := park[source].frame;
        pipe[1].bank := source;
        park[source].state := PARK_REPLAY;
      case ENTER_RESUME:
        pipe[1].kind := KIND_RESUME;
        pipe[1].frame := stalled.frame;
        undefine stalled;
        stalled.state := STALL_NONE;
      endswitch;
    elsif since < SPACING & (!stall | FAULT_SPACING_IN_STALL = 1) then
      -- the spacing counts cycles in which cycle 3 moved
      since := since + 1;
    endif;
  end;

function inputs_ok(completes: tag_choice_t; victim: way_t): boolean;
begin
  if !can_complete(completes) then
    return false;
  endif;
  if fill.state != FILL_HELD then
    return victim = 0;
  endif;
  return victim_ok(victim) | !(exists v: way_t do victim_ok(v) endexists);
end;

ruleset completes: tag_choice_t; victim: way_t do
  rule "cycle"
    inputs_ok(completes, victim)
  ==>
  begin
    cycle(ENTER_NONE, 0, 0, 0, completes, victim);
  end;

  rule "resumed frame enters"
    inputs_ok(completes, victim) & can_enter(ENTER_RESUME, 0)
  ==>
  begin
    cycle(ENTER_RESUME, 0, 0, 0, completes, victim);
  end;
endruleset;

ruleset x: exchange_t; steps: step_t; completes: tag_choice_t; victim: way_t do
  rule "data frame enters"
    inputs_ok(completes, victim) & can_enter(ENTER_DATA, 0)
  ==>
  begin
    cycle(ENTER_DATA, x, steps, 0, completes, victim);
  end;
endruleset;

ruleset x: exchange_t; completes: tag_choice_t; victim: way_t do
  rule "context write enters"
    inputs_ok(completes, victim) & can_enter(ENTER_CONFIG, 0)
  ==>
  begin
    cycle(ENTER_CONFIG, x, 0, 0, completes, victim);
  end;
endruleset;

ruleset source: bank_t; completes: tag_choice_t; victim: way_t do
  rule "replay enters"
    inputs_ok(completes, victim) & can_enter(ENTER_REPLAY, source)
  ==>
  begin
    cycle(ENTER_REPLAY, 0, 0, source, completes, victim);
  end;
endruleset;

rule "all frames done"
  offered = DATA_FRAMES & stalled.state = STALL_NONE & fill.state = FILL_IDLE
  & (forall s: stage_t do !pipe[s].valid endforall)
  & (forall b: bank_t do park[b].state = PARK_FREE endforall)
  & (forall t: tag_t do !tags[t].busy endforall)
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
    (b1 != b2 & park[b1].state != PARK_FREE & park[b2].state != PARK_FREE)
    -> !(park[b1].frame.exchange = park[b2].frame.exchange & park[b1].frame.seq = park[b2].frame.seq)
  endforall endforall;

invariant "a waiting frame is the oldest of its exchange"
  forall b: bank_t do
    (park[b].state = PARK_WAIT | park[b].state = PARK_REPLAY) -> is_head(b)
  endforall;
