-- SIZES
-- Two flows share one flow slot. PSNs are 4 bits (1-bit slot, 3-bit base), so a
-- four-bucket window is half the PSN space, as 32 PSNs are a small part of 2^24.

const
  SLOTS: 2;
  BASES: 8;
  PSNS: 16;
  HALF: 8;
  EPOCHS: 4;
  PENDING_MAX: 8;
  WINDOW: 4;
  STAGES: 2;
  INDICES: 1;   -- canonical() relies on this

  -- Exclude epoch and PSN aliasing inside one age limit
  EPOCH_GUARD: true;
  LAP_GUARD: true;

  -- Planted bug, false in the checked model
  BUG_ACK_ALLOCATES: false;

type
  flow_t: 0..1;
  psn_t: 0..PSNS-1;
  base_t: 0..BASES-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  pending_t: 0..PENDING_MAX;
  stage_t: 0..STAGES-1;
  index_t: 0..INDICES-1;
  wide_t: -64..64;

  entry_t: record
    valid: boolean;
    tag: flow_t;
    epoch: epoch_t;
    highest: psn_t;
    pending: pending_t;
  end;

  -- owner and live are ghost fields: the request whose timestamp the slot holds
  cell_t: record
    valid: boolean;
    owner: flow_t;
    live: boolean;
  end;

  bucket_t: record
    base: base_t;
    epoch: epoch_t;
    old: boolean;
    cell: array [slot_t] of cell_t;
  end;

var
  entry: entry_t;
  table: array [stage_t] of array [index_t] of bucket_t;
  last_request: flow_t;

-- ARITHMETIC

function modp(x: wide_t): psn_t;
begin
  return (x + 4 * PSNS) % PSNS;
end;

function modb(x: wide_t): base_t;
begin
  return (x + 4 * BASES) % BASES;
end;

function base_of(p: psn_t): base_t;
begin
  return p / SLOTS;
end;

function slot_of(p: psn_t): slot_t;
begin
  return p % SLOTS;
end;

function newer(p: psn_t; h: psn_t): boolean;
begin
  return modp(p - h) >= 1 & modp(p - h) <= HALF - 1;
end;

function first_of(e: entry_t): psn_t;
begin
  return modp(e.highest - e.pending + 1);
end;

function hash(b: base_t; s: stage_t): index_t;
begin
  return (b + s) % INDICES;
end;

-- BUCKET HELPERS

function empty(b: bucket_t): boolean;
begin
  return forall k: slot_t do !b.cell[k].valid end;
end;

procedure clear_bucket(var b: bucket_t);
begin
  for k: slot_t do
    b.cell[k].valid := false;
    undefine b.cell[k].owner;
    undefine b.cell[k].live;
  end;
  undefine b.base;
  undefine b.epoch;
  undefine b.old;
end;

-- A request is no longer tracked once its bucket is reclaimed
procedure evict(var b: bucket_t);
begin
  clear_bucket(b);
end;

-- Epoch advance or replacement: every tracked request is given up
procedure abandon_all();
begin
  for s: stage_t do
    for i: index_t do
      for k: slot_t do
        if table[s][i].cell[k].valid then
          table[s][i].cell[k].live := false;
          undefine table[s][i].cell[k].owner;
        end;
      end;
    end;
  end;
end;

-- ALIASING GUARDS

function epoch_in_use(e: epoch_t): boolean;
begin
  return exists s: stage_t do exists i: index_t do
    !empty(table[s][i]) & !table[s][i].old & table[s][i].epoch = e
  end end;
end;

-- A tracked request must stay less than one PSN lap behind the highest PSN
function lap_wraps(p: psn_t): boolean;
begin
  return exists s: stage_t do exists i: index_t do exists k: slot_t do
    table[s][i].cell[k].valid & !table[s][i].old & table[s][i].cell[k].live &
    modp(entry.highest - (table[s][i].base * SLOTS + k)) + modp(p - entry.highest) >= PSNS
  end end end;
end;

function request_aliases(f: flow_t; p: psn_t): boolean;
begin
  if !entry.valid then
    return EPOCH_GUARD & epoch_in_use(0);
  elsif entry.tag != f | !newer(p, entry.highest) then
    return EPOCH_GUARD & epoch_in_use((entry.epoch + 1) % EPOCHS);
  else
    return LAP_GUARD & lap_wraps(p);
  end;
end;

function nak_aliases(f: flow_t): boolean;
begin
  return EPOCH_GUARD & entry.valid & entry.tag = f & epoch_in_use((entry.epoch + 1) % EPOCHS);
end;

-- INSERT

function room(b: bucket_t; p: psn_t; e: epoch_t): boolean;
begin
  if empty(b) then
    return true;
  elsif b.old then
    return true;
  elsif b.base = base_of(p) & b.epoch != e then
    return true;
  else
    return b.base = base_of(p) & b.epoch = e & !b.cell[slot_of(p)].valid;
  end;
end;

procedure insert(f: flow_t; p: psn_t; e: epoch_t);
var
  placed: boolean;
  i: index_t;
begin
  placed := false;
  for s: stage_t do
    i := hash(base_of(p), s);
    if !placed & room(table[s][i], p, e) then
      placed := true;
      if !empty(table[s][i]) &
         (table[s][i].old | table[s][i].base != base_of(p) | table[s][i].epoch != e) then
        evict(table[s][i]);
      end;
      if empty(table[s][i]) then
        table[s][i].base := base_of(p);
        table[s][i].epoch := e;
        table[s][i].old := false;
      end;
      table[s][i].cell[slot_of(p)].valid := true;
      table[s][i].cell[slot_of(p)].owner := f;
      table[s][i].cell[slot_of(p)].live := true;
    end;
  end;
end;

-- RELEASE
-- Probes from the newest covered base down to base(first), in every stage

procedure release(f: flow_t; a: psn_t);
var
  first: psn_t;
  span: wide_t;
  top: base_t;
  top_slot: slot_t;
  b: base_t;
  i: index_t;
  limit: slot_t;
begin
  first := first_of(entry);
  span := modb(base_of(a) - base_of(first));
  if span > WINDOW - 1 then
    span := WINDOW - 1;
    top := modb(base_of(first) + WINDOW - 1);
    top_slot := SLOTS - 1;
  else
    top := base_of(a);
    top_slot := slot_of(a);
  end;

  for n := 0 to span do
    b := modb(top - n);
    if n = 0 then limit := top_slot; else limit := SLOTS - 1; end;
    for s: stage_t do
      i := hash(b, s);
      if !empty(table[s][i]) & table[s][i].base = b & table[s][i].epoch = entry.epoch then
        if table[s][i].old then
          evict(table[s][i]);
        else
          for k: slot_t do
            if k <= limit & table[s][i].cell[k].valid then
              assert table[s][i].cell[k].live "released a request that is no longer outstanding";
              assert table[s][i].cell[k].owner = f "released a request of the other flow";
              table[s][i].cell[k].valid := false;
              undefine table[s][i].cell[k].owner;
              undefine table[s][i].cell[k].live;
            end;
          end;
          if empty(table[s][i]) then
            clear_bucket(table[s][i]);
          end;
        end;
      end;
    end;
  end;

  -- every tracked request from first to a is released
  for s: stage_t do
    for j: index_t do
      for k: slot_t do
        if table[s][j].cell[k].valid then
          assert !(table[s][j].cell[k].live & table[s][j].cell[k].owner = f &
                   table[s][j].epoch = entry.epoch &
                   modp(entry.highest - (table[s][j].base * SLOTS + k)) >= modp(entry.highest - a) &
                   modp(entry.highest - (table[s][j].base * SLOTS + k)) <= entry.pending - 1)
                 "a covered request was left in its bucket";
        end;
      end;
    end;
  end;
end;

function outstanding(a: psn_t): boolean;
begin
  return modp(a - first_of(entry)) < entry.pending;
end;

-- SYMMETRY
-- Only differences of PSNs and epochs matter, and the two flows are alike. With one
-- index a stage, states are kept with the highest PSN in base 0, the entry's epoch at
-- 0 and the entry owned by flow 0.

procedure canonical();
var
  r: base_t;
  e: epoch_t;
begin
  if entry.valid then
    r := base_of(entry.highest);
    e := entry.epoch;
    entry.highest := slot_of(entry.highest);
    entry.epoch := 0;
    for s: stage_t do
      for i: index_t do
        if !empty(table[s][i]) then
          table[s][i].base := modb(table[s][i].base - r);
          table[s][i].epoch := (table[s][i].epoch - e + EPOCHS) % EPOCHS;
        end;
      end;
    end;
    if entry.tag = 1 then
      entry.tag := 0;
      last_request := 0;
      for s: stage_t do
        for i: index_t do
          for k: slot_t do
            if table[s][i].cell[k].valid & table[s][i].cell[k].live then
              table[s][i].cell[k].owner := 1 - table[s][i].cell[k].owner;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- EVENTS

procedure request(f: flow_t; p: psn_t);
var
  sum: wide_t;
begin
  last_request := f;
  if !entry.valid | entry.tag != f then
    if entry.valid then
      entry.epoch := (entry.epoch + 1) % EPOCHS;
    else
      entry.epoch := 0;
    end;
    abandon_all();
    entry.valid := true;
    entry.tag := f;
    entry.highest := p;
    entry.pending := 1;
  elsif newer(p, entry.highest) then
    sum := entry.pending + modp(p - entry.highest);
    if sum > PENDING_MAX then sum := PENDING_MAX; end;
    entry.pending := sum;
    entry.highest := p;
  else
    entry.epoch := (entry.epoch + 1) % EPOCHS;
    abandon_all();
    entry.highest := p;
    entry.pending := 1;
  end;

  if modb(base_of(p) - base_of(first_of(entry))) <= WINDOW - 1 then
    insert(f, p, entry.epoch);
  end;
end;

procedure acknowledge(f: flow_t; a: psn_t);
begin
  if entry.valid & entry.tag = f then
    if outstanding(a) then
      release(f, a);
      entry.pending := modp(entry.highest - a);
    end;
  elsif BUG_ACK_ALLOCATES then
    entry.valid := true;
    entry.tag := f;
    entry.epoch := 0;
    entry.highest := a;
    entry.pending := 0;
  end;
end;

procedure negative_acknowledge(f: flow_t; n: psn_t);
var
  a: psn_t;
begin
  if entry.valid & entry.tag = f then
    a := modp(n - 1);
    if outstanding(a) then
      release(f, a);
    end;
    entry.epoch := (entry.epoch + 1) % EPOCHS;
    abandon_all();
    entry.highest := a;
    entry.pending := 0;
  end;
end;

-- RULES
-- A response acts exactly as an ACK, so one rule stands for both.

ruleset f: flow_t; p: psn_t do
  rule "request"
    !request_aliases(f, p)
  ==>
  begin
    request(f, p);
    canonical();
  end;

  rule "ACK or response"
    true
  ==>
  begin
    acknowledge(f, p);
    canonical();
  end;

  rule "NAK"
    !nak_aliases(f)
  ==>
  begin
    negative_acknowledge(f, p);
    canonical();
  end;
end;

ruleset s: stage_t; i: index_t do
  rule "age tick"
    !empty(table[s][i]) & !table[s][i].old
  ==>
  begin
    -- Only the tag of an over-age bucket matters, so its cells are kept in one form
    table[s][i].old := true;
    for k: slot_t do
      table[s][i].cell[k].valid := (k = 0);
      undefine table[s][i].cell[k].owner;
      if k = 0 then
        table[s][i].cell[k].live := false;
      else
        undefine table[s][i].cell[k].live;
      end;
    end;
  end;
end;

startstate "reset"
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.epoch;
  undefine entry.highest;
  undefine entry.pending;
  for s: stage_t do
    for i: index_t do
      clear_bucket(table[s][i]);
    end;
  end;
  undefine last_request;
end;

-- OWNERSHIP

invariant "only requests allocate the flow entry"
  entry.valid = !isundefined(last_request) &
  (entry.valid -> entry.tag = last_request);

invariant "an empty bucket carries no tag"
  forall s: stage_t do forall i: index_t do
    empty(table[s][i]) -> isundefined(table[s][i].base)
  end end;

invariant "a tracked request belongs to the entry's flow and epoch"
  forall s: stage_t do forall i: index_t do forall k: slot_t do
    (table[s][i].cell[k].valid & table[s][i].cell[k].live) ->
      (entry.valid & table[s][i].cell[k].owner = entry.tag &
       table[s][i].epoch = entry.epoch)
  end end end;

invariant "a request is tracked in at most one slot"
  forall s: stage_t do forall i: index_t do forall k: slot_t do
  forall t: stage_t do forall j: index_t do
    (table[s][i].cell[k].valid & table[s][i].cell[k].live &
     table[t][j].cell[k].valid & table[t][j].cell[k].live &
     table[s][i].base = table[t][j].base & (s != t | i != j)) -> false
  end end end end end;

-- DEADLOCK
-- With ticks, every bucket can still be emptied from any reachable state

liveness "every bucket can drain"
  forall s: stage_t do forall i: index_t do empty(table[s][i]) end end;
