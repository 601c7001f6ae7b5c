const
  PAGES: 4;
  LOOKUP_PAGES: 2;                  -- pages the L1 asks for
  OLD_STAMP_PAGE: 0;                -- its hits ask for a refresh, the other page's never do
  INVALIDATE_ALL: 2*PAGES;          -- walker inputs
  WALKER_IDLE: 2*PAGES+1;
  POSITIONS: 4;                     -- two ways of two indexes
  LEVELS: 3;                        -- CANDIDATES/2
  IDS: 7;                           -- requests the L1 keeps in flight
  REFRESH_SPACING: 1;               -- lookups between refresh slots (32 in the block)
  RELEASE_DELAY: 2;                 -- edges from the last insertion write to the release
  ANSWER_WAIT_LIMIT: 6;             -- edges in a row without a miss response sent

type
  way_t: 0..1;
  index_t: 0..1;
  page_t: 0..PAGES-1;
  position_t: 0..POSITIONS-1;       -- 2 * way + index
  level_t: 0..LEVELS;
  answers_t: 0..IDS+1;
  lookup_input_t: 0..LOOKUP_PAGES;  -- LOOKUP_PAGES: no request
  walker_input_t: 0..2*PAGES+1;     -- fill of a page, invalidation by VA of a page, invalidate all, none

  user_t: enum { USER_NONE, USER_LOOKUP, USER_ENGINE, USER_INVALIDATE, USER_REFRESH, USER_EMPTY };
  engine_phase_t: enum { ENGINE_IDLE, ENGINE_ANSWER, ENGINE_WALK, ENGINE_CHOOSE, ENGINE_WRITE, ENGINE_RELEASE };
  invalidate_phase_t: enum { INVALIDATE_NONE, INVALIDATE_WAIT, INVALIDATE_READ, INVALIDATE_WRITE, INVALIDATE_ACK };

  entry_t: record
    valid: boolean;
    page: page_t;
    old: boolean;                   -- the walker has filled the page again since
  end;

  stage_t: record
    valid: boolean;
    hit: boolean;
    page: page_t;                   -- kept for a miss whose page was held at its read
  end;

  candidate_t: record
    visited: boolean;
    level: level_t;
    root: boolean;
    parent: position_t;
    content: entry_t;
  end;

  engine_t: record
    phase: engine_phase_t;
    page: page_t;
    ahead: answers_t;               -- miss responses to send before the walk starts
    want: boolean;                  -- next slot may be booked
    booked_last: boolean;
    level: level_t;
    open: array [way_t] of boolean;
    tail: array [way_t] of position_t;
    fetch: array [way_t] of position_t;
    victim: position_t;
    cursor: position_t;
    delay: 0..RELEASE_DELAY;
  end;

  invalidate_t: record
    phase: invalidate_phase_t;
    scan: boolean;
    page: page_t;
    index: index_t;
    want: boolean;
    match: array [way_t] of boolean;
  end;

  refresh_t: record
    valid: boolean;
    booked: boolean;
    dirty: boolean;
    position: position_t;
    content: entry_t;
  end;

var
  -- ARRAY AND BOOKINGS
  array_entry: array [position_t] of entry_t;
  slot: array [0..2] of user_t;     -- owner of the slot at edge now + i

  -- LOOKUP PIPELINE
  stage: array [1..5] of stage_t;   -- stage[d] was accepted d edges ago
  ready_last: boolean;
  answers: answers_t;               -- miss responses waiting for an output cycle
  answer_wait: 0..ANSWER_WAIT_LIMIT;

  -- RELOCATION ENGINE
  engine: engine_t;
  candidate: array [position_t] of candidate_t;

  -- INVALIDATION AND REFRESH
  invalidate: invalidate_t;
  refresh: refresh_t;
  lookups_since: 0..REFRESH_SPACING;

  -- WALKER VIEW
  present: array [page_t] of boolean;

-- HASHING

function way_of(position: position_t): way_t;
begin
  return position / 2;
end;

function home(way: way_t; page: page_t): position_t;
begin
  if way = 0 then
    return page / 2;
  end;
  return 2 + page % 2;
end;

-- HELPERS

function holds(page: page_t): boolean;
begin
  return engine.phase != ENGINE_IDLE & engine.page = page;
end;

function inserting(page: page_t): boolean;
begin
  return holds(page) & engine.phase != ENGINE_RELEASE;
end;

function in_flight(): 0..IDS+6;
var count: 0..IDS+6;
begin
  count := answers;
  for d: 1..5 do
    if stage[d].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function ready_now(): boolean;
begin
  return slot[2] = USER_NONE &
         !(invalidate.scan & invalidate.phase != INVALIDATE_NONE);
end;

procedure clear_stage(d: 1..5);
begin
  stage[d].valid := false;
  undefine stage[d].hit;
  undefine stage[d].page;
end;

procedure clear_entry(position: position_t);
begin
  array_entry[position].valid := false;
  undefine array_entry[position].page;
  undefine array_entry[position].old;
end;

procedure clear_candidate(position: position_t);
begin
  candidate[position].visited := false;
  undefine candidate[position].level;
  undefine candidate[position].root;
  undefine candidate[position].parent;
  undefine candidate[position].content;
end;

procedure clear_candidates();
begin
  for position: position_t do
    clear_candidate(position);
  end;
end;

procedure clear_engine();
begin
  engine.phase := ENGINE_IDLE;
  undefine engine.page;
  undefine engine.ahead;
  engine.want := false;
  undefine engine.level;
  undefine engine.open;
  undefine engine.tail;
  undefine engine.fetch;
  undefine engine.victim;
  undefine engine.cursor;
  undefine engine.delay;
  clear_candidates();
end;

procedure clear_invalidate();
begin
  invalidate.phase := INVALIDATE_NONE;
  invalidate.scan := false;
  undefine invalidate.page;
  undefine invalidate.index;
  invalidate.want := false;
  undefine invalidate.match;
end;

procedure clear_refresh();
begin
  refresh.valid := false;
  refresh.booked := false;
  refresh.dirty := false;
  undefine refresh.position;
  undefine refresh.content;
end;

-- Every write marks a queued refresh, which is then dropped.
procedure write_entry(position: position_t; content: entry_t);
begin
  if refresh.valid & !refresh.dirty then
    refresh.dirty := true;
    undefine refresh.position;
    undefine refresh.content;
  end;
  if content.valid then
    array_entry[position] := content;
  else
    clear_entry(position);
  end;
end;

-- SRAM OPERATIONS

procedure lookup_read();
var hit: boolean;
var position: position_t;
begin
  if !stage[2].valid then
    error "lookup slot without a lookup";
  end;
  hit := false;
  for way: way_t do
    position := home(way, stage[2].page);
    if !hit & array_entry[position].valid & array_entry[position].page = stage[2].page then
      hit := true;
      if stage[2].page = OLD_STAMP_PAGE & !refresh.valid then
        refresh.valid := true;
        refresh.booked := false;
        refresh.dirty := false;
        refresh.position := position;
        refresh.content := array_entry[position];
      end;
    end;
  end;
  stage[2].hit := hit;
  if hit | !holds(stage[2].page) then
    undefine stage[2].page;
  end;
end;

procedure engine_read();
var position: position_t;
var next: position_t;
var found: boolean;
begin
  found := false;
  for way: way_t do
    if engine.open[way] then
      position := engine.fetch[way];
      candidate[position].visited := true;
      candidate[position].level := engine.level;
      candidate[position].root := engine.level = 0;
      if engine.level = 0 then
        undefine candidate[position].parent;
      else
        candidate[position].parent := engine.tail[way];
      end;
      candidate[position].content := array_entry[position];
      engine.tail[way] := position;
      if engine.level = 0 & array_entry[position].valid & array_entry[position].page = engine.page then
        found := true;
        engine.victim := position;
      end;
    end;
  end;

  -- present copy is updated in place
  if found then
    engine.cursor := engine.victim;
    engine.phase := ENGINE_WRITE;
    engine.want := true;
    undefine engine.open;
    undefine engine.fetch;
    undefine engine.tail;
    undefine engine.level;
    return;
  end;

  -- grow the chains
  engine.level := engine.level + 1;
  for way: way_t do
    if engine.open[way] then
      position := engine.tail[way];
      if !candidate[position].content.valid | engine.level = LEVELS then
        engine.open[way] := false;
      else
        next := home(1 - way_of(position), candidate[position].content.page);
        if candidate[next].visited then
          engine.open[way] := false;
        else
          engine.fetch[way] := next;
        end;
      end;
    end;
  end;
  -- both chains may have picked one position
  if engine.open[0] & engine.open[1] & engine.fetch[0] = engine.fetch[1] then
    engine.open[1] := false;
  end;

  if engine.open[0] | engine.open[1] then
    engine.want := true;
  else
    engine.phase := ENGINE_CHOOSE;
    undefine engine.open;
    undefine engine.fetch;
    undefine engine.tail;
    undefine engine.level;
  end;
end;

function move_source(position: position_t): entry_t;
var content: entry_t;
begin
  if candidate[position].root then
    content.valid := true;
    content.page := engine.page;
    content.old := false;
    return content;
  end;
  return candidate[candidate[position].parent].content;
end;

-- Writes go from the victim towards the root, at most one per way in a slot.
procedure engine_write();
var first: position_t;
var second: position_t;
var done: boolean;
begin
  first := engine.cursor;
  if array_entry[first].valid & first = engine.victim & array_entry[first].page != engine.page then
    present[array_entry[first].page] := false;
  end;
  done := candidate[first].root;
  if !done then
    second := candidate[first].parent;
    write_entry(first, move_source(first));
    write_entry(second, move_source(second));
    done := candidate[second].root;
    if !done then
      engine.cursor := candidate[second].parent;
    end;
    clear_candidate(first);
    clear_candidate(second);
  else
    write_entry(first, move_source(first));
    clear_candidate(first);
  end;

  if done then
    present[engine.page] := true;
    engine.phase := ENGINE_RELEASE;
    engine.delay := RELEASE_DELAY;
    undefine engine.cursor;
    undefine engine.victim;
  else
    engine.want := true;
  end;
end;

procedure invalidate_read();
var position: position_t;
var any: boolean;
begin
  any := false;
  for way: way_t do
    if invalidate.scan then
      position := 2 * way + invalidate.index;
      invalidate.match[way] := array_entry[position].valid;
    else
      position := home(way, invalidate.page);
      invalidate.match[way] := array_entry[position].valid &
                               array_entry[position].page = invalidate.page;
    end;
    any := any | invalidate.match[way];
  end;
  if any then
    invalidate.phase := INVALIDATE_WRITE;
    invalidate.want := true;
  else
    undefine invalidate.match;
    if invalidate.scan & invalidate.index = 0 then
      invalidate.index := 1;
      invalidate.want := true;
    else
      invalidate.phase := INVALIDATE_ACK;
    end;
  end;
end;

procedure invalidate_write();
var position: position_t;
var empty: entry_t;
begin
  undefine empty;
  empty.valid := false;
  for way: way_t do
    if invalidate.match[way] then
      if invalidate.scan then
        position := 2 * way + invalidate.index;
      else
        position := home(way, invalidate.page);
      end;
      if array_entry[position].valid then
        present[array_entry[position].page] := false;
      end;
      write_entry(position, empty);
    end;
  end;
  undefine invalidate.match;
  if invalidate.scan & invalidate.index = 0 then
    invalidate.index := 1;
    invalidate.phase := INVALIDATE_READ;
    invalidate.want := true;
  else
    invalidate.phase := INVALIDATE_ACK;
  end;
end;

-- A refresh rewrites the entry as its lookup read it, unless any write has
-- reached the array since that read.
procedure refresh_write();
var content: entry_t;
var position: position_t;
begin
  if !refresh.dirty then
    content := refresh.content;
    position := refresh.position;
    clear_refresh();
    write_entry(position, content);
  else
    clear_refresh();
  end;
end;

-- START

startstate "reset"
begin
  for position: position_t do
    clear_entry(position);
  end;
  for i: 0..2 do
    slot[i] := USER_NONE;
  end;
  for d: 1..5 do
    clear_stage(d);
  end;
  ready_last := true;
  answers := 0;
  answer_wait := 0;
  engine.booked_last := false;
  clear_engine();
  clear_invalidate();
  clear_refresh();
  lookups_since := 0;
  for page: page_t do
    present[page] := false;
  end;
end;

-- VICTIM CHOICE

function invalid_candidate(position: position_t): boolean;
begin
  return candidate[position].visited & !candidate[position].content.valid;
end;

-- An invalid candidate ranks oldest, then the shallower level, then the
-- lower way. Stamps are not modelled, so any valid candidate may be chosen
-- when none is invalid.
function victim_allowed(position: position_t): boolean;
begin
  if !candidate[position].visited then
    return false;
  end;
  if !exists other: position_t do invalid_candidate(other) end then
    return true;
  end;
  return invalid_candidate(position) &
    forall other: position_t do
      invalid_candidate(other) & other != position ->
        candidate[other].level > candidate[position].level |
        (candidate[other].level = candidate[position].level & other > position)
    end;
end;

-- Only the path from the victim to its root is kept for the writes.
ruleset position: position_t do
  rule "choose victim"
    engine.phase = ENGINE_CHOOSE & victim_allowed(position)
  ==>
  var on_path: array [position_t] of boolean;
  var step: position_t;
  begin
    for other: position_t do
      on_path[other] := false;
    end;
    step := position;
    on_path[step] := true;
    while !candidate[step].root do
      step := candidate[step].parent;
      on_path[step] := true;
    end;
    for other: position_t do
      if !on_path[other] then
        clear_candidate(other);
      else
        undefine candidate[other].level;
      end;
    end;
    engine.victim := position;
    engine.cursor := position;
    engine.phase := ENGINE_WRITE;
    engine.want := true;
  end;
end;

-- CLOCK EDGE

-- The walker's fills and invalidations take turns, and one accepted at the
-- same edge as the other is modelled one edge later.
ruleset lookup_input: lookup_input_t; walker_input: walker_input_t do
  rule "clock"
    engine.phase != ENGINE_CHOOSE &
    (walker_input = WALKER_IDLE | invalidate.phase = INVALIDATE_NONE) &
    (walker_input >= PAGES | engine.phase = ENGINE_IDLE) &
    (lookup_input = LOOKUP_PAGES | in_flight() < IDS)
  ==>
  var ready: boolean;
  var booking: user_t;
  var sent: boolean;
  begin
    ready := ready_now();

    -- output register and miss queue compare
    sent := false;
    if !(stage[5].valid & stage[5].hit) & answers > 0 then
      answers := answers - 1;
      sent := true;
      if engine.phase = ENGINE_ANSWER & engine.ahead > 0 then
        engine.ahead := engine.ahead - 1;
      end;
    end;
    if stage[5].valid & !stage[5].hit & !isundefined(stage[5].page) then
      if holds(stage[5].page) then
        answers := answers + 1;
      elsif present[stage[5].page] then
        error "second walk for a page whose insertion has ended";
      end;
    end;
    if answers = 0 | sent then
      answer_wait := 0;
    elsif answer_wait = ANSWER_WAIT_LIMIT then
      error "miss response waited too long";
    else
      answer_wait := answer_wait + 1;
    end;

    -- booking of the slot three edges ahead
    booking := USER_NONE;
    if invalidate.want then
      booking := USER_INVALIDATE;
      invalidate.want := false;
    elsif engine.want & !engine.booked_last then
      booking := USER_ENGINE;
      engine.want := false;
    elsif refresh.valid & !refresh.booked & lookups_since = REFRESH_SPACING then
      booking := USER_REFRESH;
      refresh.booked := true;
      lookups_since := 0;
    elsif answers > 0 & ready & ready_last then
      booking := USER_EMPTY;
    end;
    engine.booked_last := booking = USER_ENGINE;

    -- engine and invalidation progress
    if engine.phase = ENGINE_ANSWER & engine.ahead = 0 then
      engine.phase := ENGINE_WALK;
      engine.level := 0;
      for way: way_t do
        engine.open[way] := true;
        engine.fetch[way] := home(way, engine.page);
      end;
      engine.want := true;
    elsif engine.phase = ENGINE_RELEASE then
      if engine.delay = 1 then
        clear_engine();
      else
        engine.delay := engine.delay - 1;
      end;
    end;
    if invalidate.phase = INVALIDATE_WAIT & engine.phase = ENGINE_IDLE then
      invalidate.phase := INVALIDATE_READ;
      invalidate.want := true;
    elsif invalidate.phase = INVALIDATE_ACK then
      clear_invalidate();
    end;

    -- SRAM operation of this edge
    switch slot[0]
    case USER_LOOKUP:
      lookup_read();
    case USER_ENGINE:
      if engine.phase = ENGINE_WALK then
        engine_read();
      else
        engine_write();
      end;
    case USER_INVALIDATE:
      if invalidate.phase = INVALIDATE_READ then
        invalidate_read();
      else
        invalidate_write();
      end;
    case USER_REFRESH:
      refresh_write();
    else
    end;

    -- port inputs
    if ready & lookup_input != LOOKUP_PAGES then
      if slot[2] != USER_NONE then
        error "lookup accepted into a booked slot";
      end;
      slot[2] := USER_LOOKUP;
      if lookups_since < REFRESH_SPACING then
        lookups_since := lookups_since + 1;
      end;
    end;
    if walker_input < PAGES then
      for position: position_t do
        if array_entry[position].valid & array_entry[position].page = walker_input then
          array_entry[position].old := true;
        end;
      end;
      if refresh.valid & !refresh.dirty & refresh.content.page = walker_input then
        refresh.content.old := true;
      end;
      answers := answers + 1;
      engine.phase := ENGINE_ANSWER;
      engine.page := walker_input;
      engine.ahead := answers;
    elsif walker_input != WALKER_IDLE then
      invalidate.phase := INVALIDATE_WAIT;
      invalidate.scan := walker_input = INVALIDATE_ALL;
      if invalidate.scan then
        invalidate.index := 0;
      else
        invalidate.page := walker_input - PAGES;
      end;
    end;
    ready_last := ready;

    -- shift
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    if ready & lookup_input != LOOKUP_PAGES then
      stage[1].valid := true;
      undefine stage[1].hit;
      stage[1].page := lookup_input;
    else
      clear_stage(1);
    end;
    slot[0] := slot[1];
    slot[1] := slot[2];
    slot[2] := booking;
  end;
end;

-- OWNERSHIP

invariant "entry at one of its two positions"
  forall position: position_t do
    array_entry[position].valid -> home(way_of(position), array_entry[position].page) = position
  end;

invariant "array entry belongs to a present translation"
  forall position: position_t do
    array_entry[position].valid -> present[array_entry[position].page]
  end;

invariant "present translation is in the array"
  forall page: page_t do
    present[page] -> exists position: position_t do
      array_entry[position].valid & array_entry[position].page = page
    end
  end;

invariant "one copy outside relocation writes"
  engine.phase != ENGINE_WRITE ->
    forall page: page_t do
      !(array_entry[home(0, page)].valid & array_entry[home(0, page)].page = page &
        array_entry[home(1, page)].valid & array_entry[home(1, page)].page = page)
    end;

-- DATA

invariant "array holds the latest translation"
  forall position: position_t do
    array_entry[position].valid & !inserting(array_entry[position].page)
      -> !array_entry[position].old
  end;

invariant "invalidated pages are gone at the ack"
  invalidate.phase = INVALIDATE_ACK ->
    forall page: page_t do
      (invalidate.scan | invalidate.page = page) -> !present[page]
    end;

-- DEADLOCK

liveness "pipeline drains"
  engine.phase = ENGINE_IDLE & invalidate.phase = INVALIDATE_NONE & answers = 0;
