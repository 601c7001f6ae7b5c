const
  KEYS: 2;
  IDS: 2;
  ENTRIES: 2;
  WALKS: 2;                         -- walks the walker holds at once
  CHANGES: 2;                       -- page-table changes explored
  RESETS: 1;                        -- core resets explored

type
  key_t: 0..KEYS-1;
  slot_t: 0..KEYS;                  -- one translation per key, slot KEYS holds one that covers both
  id_t: 0..IDS-1;
  tag_t: 0..ENTRIES-1;
  walk_index_t: 0..WALKS-1;
  value_t: 0..CHANGES;              -- page-table version that produced a translation
  kind_t: 0..5;                     -- kinds 6 and 7 act as 4
  vmid_t: 0..1;
  asid_t: 0..1;
  va_t: 0..3;                       -- 0 and 1 share a 2 MB region, 2 is in their 1 GB region, 3 is outside it

  -- Key 0 is VMID 0, ASID 0, VA 0. Key 1 differs from it in one field, and
  -- the page table maps the pair with one translation each or one for both.
  mapping_t: enum {
    SMALL_PAGES,                    -- key 1 at VA 1, two 4 KB pages
    LARGE_PAGE,                     -- key 1 at VA 1, one 2 MB page
    HUGE_PAGE,                      -- key 1 at VA 2, one 1 GB page
    OWN_ASIDS,                      -- key 1 with ASID 1, a non-global page for each
    GLOBAL_PAGE,                    -- key 1 with ASID 1, one global page
    OWN_VMIDS,                      -- key 1 with VMID 1
    OWN_REGIONS                     -- key 1 at VA 3
  };

  request_state_t: enum { REQUEST_FREE, REQUEST_WAITING, REQUEST_ANSWERED };
  entry_state_t: enum { ENTRY_FREE, ENTRY_WAITING, ENTRY_HOLDING };
  walk_state_t: enum { WALK_FREE, WALK_SENT, WALK_READ };
  software_t: enum { SOFTWARE_IDLE, SOFTWARE_CHANGED, SOFTWARE_SENT };

  request_t: record
    state: request_state_t;
    key: key_t;
    floor: value_t;                 -- oldest version it may return
    entry: tag_t;
    value: value_t;
  end;

  entry_t: record
    state: entry_state_t;
    key: key_t;
    stale: boolean;
    send: boolean;                  -- miss still to be sent
    held: value_t;
  end;

  walk_t: record
    state: walk_state_t;
    tag: tag_t;
    key: key_t;
    value: value_t;
  end;

  copy_t: record
    valid: boolean;
    value: value_t;
  end;

  invalidation_t: record
    pending: boolean;
    removes: array [slot_t] of boolean;
  end;

var
  -- PAGE TABLE AND SOFTWARE
  mapping: mapping_t;
  current: array [slot_t] of value_t;
  floor: array [slot_t] of value_t;
  changes: 0..CHANGES;
  resets: 0..RESETS;
  software: software_t;
  software_slot: slot_t;            -- translation changed and not yet invalidated

  -- L1
  request: array [id_t] of request_t;

  -- STLB
  array_copy: array [slot_t] of copy_t;
  missq: array [tag_t] of entry_t;
  invalidation: invalidation_t;

  -- WALKER
  walk: array [walk_index_t] of walk_t;

-- HELPERS

function shared(): boolean;
begin
  return mapping = LARGE_PAGE | mapping = HUGE_PAGE | mapping = GLOBAL_PAGE;
end;

function used(s: slot_t): boolean;
begin
  return (s = KEYS) = shared();
end;

function cover_slot(key: key_t): slot_t;
begin
  if shared() then
    return KEYS;
  end;
  return key;
end;

-- KEY AND TRANSLATION FIELDS

function key_vmid(key: key_t): vmid_t;
begin
  if key = 1 & mapping = OWN_VMIDS then
    return 1;
  end;
  return 0;
end;

function key_asid(key: key_t): asid_t;
begin
  if key = 1 & (mapping = OWN_ASIDS | mapping = GLOBAL_PAGE) then
    return 1;
  end;
  return 0;
end;

function key_va(key: key_t): va_t;
begin
  if key = 0 then
    return 0;
  end;
  switch mapping
  case SMALL_PAGES, LARGE_PAGE:
    return 1;
  case HUGE_PAGE:
    return 2;
  case OWN_REGIONS:
    return 3;
  else
    return 0;
  end;
end;

function gigabyte(va: va_t): 0..1;
begin
  if va = 3 then
    return 1;
  end;
  return 0;
end;

function global(s: slot_t): boolean;
begin
  return s = KEYS & mapping = GLOBAL_PAGE;
end;

function covers(s: slot_t; va: va_t): boolean;
begin
  if s < KEYS then
    return va = key_va(s);
  end;
  switch mapping
  case LARGE_PAGE:
    return va <= 1;
  case HUGE_PAGE:
    return va <= 2;
  else
    return va = 0;
  end;
end;

-- INVALIDATION KINDS

-- The shared translation has the fields of key 0, unless it is global.
function removes(kind: kind_t; vmid: vmid_t; asid: asid_t; va: va_t; s: slot_t): boolean;
var key: key_t;
begin
  if s < KEYS then
    key := s;
  else
    key := 0;
  end;
  switch kind
  case 0:
    return key_vmid(key) = vmid & covers(s, va) & (global(s) | key_asid(key) = asid);
  case 1:
    return key_vmid(key) = vmid & covers(s, va);
  case 2:
    return key_vmid(key) = vmid & key_asid(key) = asid & !global(s);
  case 3:
    return key_vmid(key) = vmid;
  case 5:
    return key_vmid(key) = vmid & !global(s);
  else
    return true;
  end;
end;

-- Whether a walk for the key can return a translation the invalidation removes
function concerns(kind: kind_t; vmid: vmid_t; asid: asid_t; va: va_t; key: key_t): boolean;
begin
  switch kind
  case 0, 1:
    return key_vmid(key) = vmid & gigabyte(key_va(key)) = gigabyte(va);
  case 2:
    return key_vmid(key) = vmid & key_asid(key) = asid;
  case 3, 5:
    return key_vmid(key) = vmid;
  else
    return true;
  end;
end;

-- Fields a kind does not use are fixed at 0, so each invalidation is offered once.
function canonical(kind: kind_t; vmid: vmid_t; asid: asid_t; va: va_t): boolean;
begin
  return (kind = 0 | kind = 2 | asid = 0) &
         (kind <= 1 | va = 0) &
         (kind != 4 | vmid = 0);
end;

function holding_entry(): boolean;
begin
  return exists t: tag_t do missq[t].state = ENTRY_HOLDING end;
end;

procedure clear_request(id: id_t);
begin
  request[id].state := REQUEST_FREE;
  undefine request[id].key;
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
  undefine invalidation.removes;
end;

-- START

ruleset m: mapping_t do
  startstate "reset"
  begin
    mapping := m;
    for s: slot_t do
      current[s] := 0;
      floor[s] := 0;
    end;
    changes := 0;
    resets := 0;
    software := SOFTWARE_IDLE;
    undefine software_slot;
    reset_block();
    for w: walk_index_t do
      clear_walk(w);
    end;
  end;
end;

-- L1 LOOKUPS

-- The lookup is accepted, probed and resolved in one step. The pipeline model
-- covers the edges in between.
ruleset id: id_t; key: key_t; t: tag_t do
  rule "lookup"
    request[id].state = REQUEST_FREE &
    missq[t].state = ENTRY_FREE
  ==>
  var found: boolean;
  begin
    request[id].state := REQUEST_WAITING;
    request[id].key := key;
    request[id].floor := floor[cover_slot(key)];
    found := false;

    if array_copy[cover_slot(key)].valid then
      answer(id, array_copy[cover_slot(key)].value);
      found := true;
    end;

    for u: tag_t do
      if !found & missq[u].state != ENTRY_FREE & missq[u].key = key then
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
      missq[t].key := key;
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
    walk[w].value := current[cover_slot(walk[w].key)];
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
          if request[id].entry = t | shared() then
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

ruleset s: slot_t do
  rule "page table changed"
    software = SOFTWARE_IDLE & changes < CHANGES & used(s)
  ==>
  begin
    changes := changes + 1;
    current[s] := changes;
    software := SOFTWARE_CHANGED;
    software_slot := s;
  end;
end;

-- The walker may send any invalidation that removes the changed translation.
-- Only entries whose miss it has taken are marked, because a walk that starts
-- later reads the changed page table.
ruleset kind: kind_t; vmid: vmid_t; asid: asid_t; va: va_t do
  rule "invalidation"
    software = SOFTWARE_CHANGED & !invalidation.pending &
    canonical(kind, vmid, asid, va) &
    removes(kind, vmid, asid, va, software_slot)
  ==>
  begin
    software := SOFTWARE_SENT;
    invalidation.pending := true;
    for s: slot_t do
      invalidation.removes[s] := used(s) & removes(kind, vmid, asid, va, s);
    end;
    for t: tag_t do
      if missq[t].state = ENTRY_WAITING & !missq[t].send &
         concerns(kind, vmid, asid, va, missq[t].key) then
        missq[t].stale := true;
      end;
    end;
    undefine software_slot;
  end;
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
  for s: slot_t do
    if invalidation.removes[s] then
      clear_copy(s);
      floor[s] := current[s];
    end;
  end;
  invalidation.pending := false;
  undefine invalidation.removes;
  software := SOFTWARE_IDLE;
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
  for s: slot_t do
    floor[s] := current[s];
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
         missq[request[id].entry].key = request[id].key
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
  forall s: slot_t do
    array_copy[s].valid -> array_copy[s].value >= floor[s]
  end;

invariant "held fill is not removed"
  forall t: tag_t do
    missq[t].state = ENTRY_HOLDING -> missq[t].held >= floor[cover_slot(missq[t].key)]
  end;

-- Checked in every state, so a walk that read a removed translation is
-- caught before its fill, even if the entry is evicted or reset later.
invariant "walk that read a removed translation is marked"
  forall w: walk_index_t do
    walk[w].state = WALK_READ & walk[w].value < floor[cover_slot(walk[w].key)]
      -> missq[walk[w].tag].stale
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
