const
  PAGES: 2;
  IDS: 2;
  ENTRIES: 2;
  WALKS: 2;                         -- walks the walker holds at once
  CHANGES: 2;                       -- page-table changes explored
  RESETS: 1;                        -- core resets explored

type
  page_t: 0..PAGES-1;
  slot_t: 0..PAGES;                 -- one slot per 4 KB page, slot PAGES holds the 2 MB page
  id_t: 0..IDS-1;
  tag_t: 0..ENTRIES-1;
  walk_index_t: 0..WALKS-1;
  value_t: 0..CHANGES;              -- page-table version that produced a translation
  layout_t: enum { SMALL, LARGE };
  kind_t: enum { BY_VA, ALL };

  request_state_t: enum { REQUEST_FREE, REQUEST_WAITING, REQUEST_ANSWERED };
  entry_state_t: enum { ENTRY_FREE, ENTRY_WAITING, ENTRY_HOLDING };
  walk_state_t: enum { WALK_FREE, WALK_SENT, WALK_READ };
  software_t: enum { SOFTWARE_IDLE, SOFTWARE_CHANGED, SOFTWARE_SENT };

  request_t: record
    state: request_state_t;
    page: page_t;
    floor: value_t;                 -- oldest version it may return
    entry: tag_t;
    value: value_t;
  end;

  entry_t: record
    state: entry_state_t;
    key: page_t;
    stale: boolean;
    send: boolean;                  -- miss still to be sent
    held: value_t;
  end;

  walk_t: record
    state: walk_state_t;
    tag: tag_t;
    key: page_t;
    value: value_t;
  end;

  copy_t: record
    valid: boolean;
    value: value_t;
  end;

  invalidation_t: record
    pending: boolean;
    kind: kind_t;
    page: page_t;
  end;

var
  -- PAGE TABLE AND SOFTWARE
  layout: layout_t;
  current: array [page_t] of value_t;
  floor: array [page_t] of value_t;
  changes: 0..CHANGES;
  resets: 0..RESETS;
  software: software_t;
  software_kind: kind_t;
  software_page: page_t;

  -- L1
  request: array [id_t] of request_t;

  -- STLB
  array_copy: array [slot_t] of copy_t;
  missq: array [tag_t] of entry_t;
  invalidation: invalidation_t;

  -- WALKER
  walk: array [walk_index_t] of walk_t;

-- HELPERS

function cover_slot(page: page_t): slot_t;
begin
  if layout = LARGE then
    return PAGES;
  end;
  return page;
end;

function holding_entry(): boolean;
begin
  return exists t: tag_t do missq[t].state = ENTRY_HOLDING end;
end;

procedure clear_request(id: id_t);
begin
  request[id].state := REQUEST_FREE;
  undefine request[id].page;
  undefine request[id].floor;
  undefine request[id].entry;
  undefine request[id].value;
end;

procedure clear_entry(t: tag_t);
begin
  missq[t].state := ENTRY_FREE;
  undefine missq[t].key;
  missq[t].stale := false;
  missq[t].send := false;
  undefine missq[t].held;
end;

procedure clear_walk(w: walk_index_t);
begin
  walk[w].state := WALK_FREE;
  undefine walk[w].tag;
  undefine walk[w].key;
  undefine walk[w].value;
end;

procedure clear_copy(s: slot_t);
begin
  array_copy[s].valid := false;
  undefine array_copy[s].value;
end;

procedure answer(id: id_t; value: value_t);
begin
  if request[id].state != REQUEST_WAITING then
    error "response for a request that is not waiting";
  end;
  if value < request[id].floor then
    error "lookup returned a translation removed before it was accepted";
  end;
  request[id].state := REQUEST_ANSWERED;
  request[id].value := value;
  undefine request[id].entry;
end;

procedure reset_block();
begin
  for id: id_t do
    clear_request(id);
  end;
  for t: tag_t do
    clear_entry(t);
  end;
  for s: slot_t do
    clear_copy(s);
  end;
  invalidation.pending := false;
  undefine invalidation.kind;
  undefine invalidation.page;
end;

-- START

ruleset l: layout_t do
  startstate "reset"
  begin
    layout := l;
    for p: page_t do
      current[p] := 0;
      floor[p] := 0;
    end;
    changes := 0;
    resets := 0;
    software := SOFTWARE_IDLE;
    undefine software_kind;
    undefine software_page;
    reset_block();
    for w: walk_index_t do
      clear_walk(w);
    end;
  end;
end;

-- L1 LOOKUPS

-- The lookup is accepted, probed and resolved in one step. The pipeline model
-- covers the edges in between.
ruleset id: id_t; page: page_t; t: tag_t do
  rule "lookup"
    request[id].state = REQUEST_FREE &
    missq[t].state = ENTRY_FREE
  ==>
  var found: boolean;
  begin
    request[id].state := REQUEST_WAITING;
    request[id].page := page;
    request[id].floor := floor[page];
    found := false;

    if array_copy[cover_slot(page)].valid then
      answer(id, array_copy[cover_slot(page)].value);
      found := true;
    end;

    for u: tag_t do
      if !found & missq[u].state != ENTRY_FREE & missq[u].key = page then
        found := true;
        if missq[u].state = ENTRY_HOLDING then
          answer(id, missq[u].held);
        else
          request[id].entry := u;
        end;
      end;
    end;

    if !found then
      missq[t].state := ENTRY_WAITING;
      missq[t].key := page;
      missq[t].stale := false;
      missq[t].send := true;
      request[id].entry := t;
    end;
  end;
end;

ruleset id: id_t do
  rule "response taken"
    request[id].state = REQUEST_ANSWERED
  ==>
  begin
    clear_request(id);
  end;
end;

-- MISS AND WALK

ruleset t: tag_t; w: walk_index_t do
  rule "miss"
    missq[t].state = ENTRY_WAITING & missq[t].send &
    walk[w].state = WALK_FREE
  ==>
  begin
    missq[t].send := false;
    walk[w].state := WALK_SENT;
    walk[w].tag := t;
    walk[w].key := missq[t].key;
  end;
end;

ruleset w: walk_index_t do
  rule "walker reads the page table"
    walk[w].state = WALK_SENT
  ==>
  begin
    walk[w].state := WALK_READ;
    walk[w].value := current[walk[w].key];
  end;
end;

-- FILL

-- Fills wait for an accepted invalidation and for the insertion in progress.
ruleset w: walk_index_t do
  rule "fill"
    walk[w].state = WALK_READ &
    !invalidation.pending &
    !holding_entry()
  ==>
  var t: tag_t;
  begin
    t := walk[w].tag;
    if missq[t].state != ENTRY_WAITING | missq[t].key != walk[w].key then
      error "fill that matches no waiting entry";
    end;

    if missq[t].stale then
      missq[t].stale := false;
      missq[t].send := true;
    else
      for id: id_t do
        if request[id].state = REQUEST_WAITING then
          if request[id].entry = t | layout = LARGE then
            answer(id, walk[w].value);
          end;
        end;
      end;
      missq[t].state := ENTRY_HOLDING;
      missq[t].held := walk[w].value;
    end;

    clear_walk(w);
  end;
end;

ruleset t: tag_t do
  rule "insertion done"
    missq[t].state = ENTRY_HOLDING
  ==>
  begin
    array_copy[cover_slot(missq[t].key)].valid := true;
    array_copy[cover_slot(missq[t].key)].value := missq[t].held;
    clear_entry(t);
  end;
end;

-- Other pages evict a copy at any time.
ruleset s: slot_t do
  rule "eviction"
    array_copy[s].valid
  ==>
  begin
    clear_copy(s);
  end;
end;

-- PAGE-TABLE CHANGE AND INVALIDATION

ruleset page: page_t; kind: kind_t do
  rule "page table changed"
    software = SOFTWARE_IDLE & changes < CHANGES
  ==>
  begin
    changes := changes + 1;
    if layout = LARGE then
      for p: page_t do
        current[p] := changes;
      end;
    else
      current[page] := changes;
    end;
    software := SOFTWARE_CHANGED;
    software_kind := kind;
    software_page := page;
  end;
end;

rule "invalidation"
  software = SOFTWARE_CHANGED & !invalidation.pending
==>
begin
  software := SOFTWARE_SENT;
  invalidation.pending := true;
  invalidation.kind := software_kind;
  invalidation.page := software_page;
  for t: tag_t do
    if missq[t].state = ENTRY_WAITING then
      missq[t].stale := true;
    end;
  end;
  undefine software_kind;
  undefine software_page;
end;

-- The removal writes and the ack are one step. Lookups accepted before it may
-- still return the old translation.
rule "invalidation done and acked"
  invalidation.pending & !holding_entry()
==>
begin
  if software != SOFTWARE_SENT then
    error "ack without an invalidation in flight";
  end;
  if invalidation.kind = ALL then
    for s: slot_t do
      clear_copy(s);
    end;
  else
    clear_copy(invalidation.page);
    clear_copy(PAGES);
  end;
  invalidation.pending := false;
  undefine invalidation.kind;
  undefine invalidation.page;
  software := SOFTWARE_IDLE;
  for p: page_t do
    floor[p] := current[p];
  end;
end;

-- CORE RESET

-- The walker shares rst_n and drops its walks in flight, with the
-- invalidation it was waiting for.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_block();
  for w: walk_index_t do
    clear_walk(w);
  end;
  if software = SOFTWARE_SENT then
    software := SOFTWARE_IDLE;
  end;
  for p: page_t do
    floor[p] := current[p];
  end;
end;

-- OWNERSHIP

invariant "one key per entry"
  forall t: tag_t do forall u: tag_t do
    t != u & missq[t].state != ENTRY_FREE & missq[u].state != ENTRY_FREE
      -> missq[t].key != missq[u].key
  end end;

invariant "waiting request has its entry"
  forall id: id_t do
    request[id].state = REQUEST_WAITING
      -> missq[request[id].entry].state = ENTRY_WAITING &
         missq[request[id].entry].key = request[id].page
  end;

invariant "one walk for each waiting entry"
  forall t: tag_t do
    (missq[t].state = ENTRY_WAITING & !missq[t].send
      -> exists w: walk_index_t do
           walk[w].state != WALK_FREE & walk[w].tag = t & walk[w].key = missq[t].key
         end) &
    (forall w: walk_index_t do forall v: walk_index_t do
       w != v & walk[w].state != WALK_FREE & walk[v].state != WALK_FREE
         -> walk[w].tag != walk[v].tag
     end end)
  end;

invariant "walk belongs to a waiting entry"
  forall w: walk_index_t do
    walk[w].state != WALK_FREE
      -> missq[walk[w].tag].state = ENTRY_WAITING &
         !missq[walk[w].tag].send &
         missq[walk[w].tag].key = walk[w].key
  end;

-- DATA

invariant "array holds no removed translation"
  forall p: page_t do
    array_copy[cover_slot(p)].valid -> array_copy[cover_slot(p)].value >= floor[p]
  end;

invariant "held fill is not removed"
  forall t: tag_t do
    missq[t].state = ENTRY_HOLDING -> missq[t].held >= floor[missq[t].key]
  end;

-- DEADLOCK

-- A core reset reaches the idle state from anywhere, so this is only a real
-- check once the single reset has been used. Every state of the model is
-- also reachable after a reset at the start.
liveness "everything answered and idle"
  forall id: id_t do request[id].state = REQUEST_FREE end &
  forall t: tag_t do missq[t].state = ENTRY_FREE end &
  forall w: walk_index_t do walk[w].state = WALK_FREE end &
  software = SOFTWARE_IDLE & !invalidation.pending;
