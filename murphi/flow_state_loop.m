-- SIZES
-- Two flow slots and two flow keys. An entry carries a one-bit count of the updates
-- since it was allocated, so a lost or repeated update shows at once.

const
  -- Planted bug, false in the checked model
  BUG_NO_THIRD: false;

type
  slot_t: scalarset(2);
  key_t: scalarset(2);
  kind_t: enum { REQUEST, RELEASE };

  entry_t: record
    valid: boolean;
    tag: key_t;
    count: 0..1;
  end;

  event_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    key: key_t;
  end;

  -- edge 1 and edge 2: the event and the word the macro returned for it
  early_t: record
    event: event_t;
    data: entry_t;
  end;

  -- loop flop and the two write registers
  late_t: record
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
  end;

var
  table: array [slot_t] of entry_t;
  reference: array [slot_t] of entry_t;
  read: early_t;
  loaded: early_t;
  loop: late_t;
  first_write: late_t;
  second_write: late_t;

-- HELPERS

procedure tidy(var e: entry_t);
begin
  if !e.valid then
    undefine e.tag;
    undefine e.count;
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  tidy(e);
end;

procedure clear_late(var l: late_t);
begin
  l.valid := false;
  undefine l.slot;
  clear_entry(l.entry);
end;

procedure clear_event(var e: event_t);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.slot;
  undefine e.key;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.valid = b.valid & (a.valid -> (a.tag = b.tag & a.count = b.count));
end;

-- Only a request allocates or replaces an entry
function update(e: entry_t; x: event_t): entry_t;
var
  n: entry_t;
begin
  n := e;
  if e.valid & e.tag = x.key then
    n.count := 1 - e.count;
  elsif x.kind = REQUEST then
    n.valid := true;
    n.tag := x.key;
    n.count := 0;
  end;
  return n;
end;

-- FORWARDING
-- Newest first: loop flop, first write register, second write register, read data

function current(x: event_t; data: entry_t): entry_t;
begin
  if loop.valid & loop.slot = x.slot then
    return loop.entry;
  elsif first_write.valid & first_write.slot = x.slot then
    return first_write.entry;
  elsif second_write.valid & second_write.slot = x.slot & !BUG_NO_THIRD then
    return second_write.entry;
  else
    return data;
  end;
end;

-- CLOCK EDGE

procedure edge(incoming: event_t; write_first: boolean);
var
  before: entry_t;
  view: entry_t;
  next: late_t;
begin
  -- the loop flop is written to the macro at the edge of the incoming read
  if incoming.valid then
    before := table[incoming.slot];
  end;
  if loop.valid then
    table[loop.slot] := loop.entry;
  end;

  -- one-cycle update of the event whose read data is in the flops
  if loaded.event.valid then
    view := current(loaded.event, loaded.data);
    assert same_entry(view, reference[loaded.event.slot])
      "the update does not see the entry as the earlier events left it";
    next.valid := true;
    next.slot := loaded.event.slot;
    next.entry := update(view, loaded.event);
    tidy(next.entry);
    reference[loaded.event.slot] := update(reference[loaded.event.slot], loaded.event);
    tidy(reference[loaded.event.slot]);
  else
    clear_late(next);
  end;

  -- shift
  second_write := first_write;
  first_write := loop;
  loop := next;
  loaded := read;
  read.event := incoming;
  if incoming.valid then
    if write_first then
      read.data := table[incoming.slot];
    else
      read.data := before;
    end;
  else
    clear_entry(read.data);
  end;
end;

-- RULES

ruleset kind: kind_t; s: slot_t; k: key_t; write_first: boolean do
  rule "edge with an event"
    !write_first | (loop.valid & loop.slot = s)
  ==>
  var
    x: event_t;
  begin
    x.valid := true;
    x.kind := kind;
    x.slot := s;
    x.key := k;
    edge(x, write_first);
  end;
end;

rule "edge without an event"
  true
==>
var
  x: event_t;
begin
  clear_event(x);
  edge(x, false);
end;

startstate "reset"
begin
  for s: slot_t do
    clear_entry(table[s]);
    clear_entry(reference[s]);
  end;
  clear_event(read.event);
  clear_entry(read.data);
  clear_event(loaded.event);
  clear_entry(loaded.data);
  clear_late(loop);
  clear_late(first_write);
  clear_late(second_write);
end;

invariant "the macro holds what the reference holds once written"
  forall s: slot_t do
    (!(loop.valid & loop.slot = s)) -> same_entry(table[s], reference[s])
  end;
