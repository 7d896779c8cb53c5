-- SIZES
-- One table stage with two buckets of two slots. The stages ahead of it in the insert
-- priority are folded into one nondeterministic bit (lower) that can take an insert
-- away from this stage after it offered room.

const
  SLOTS: 2;
  EVENTS: 4;   -- probes in one run

  -- A release write register counts only when it released a request
  STRICT_RELEASE: false;

  -- Planted bug, false in the checked model
  BUG_NO_P5: false;

type
  index_t: scalarset(2);
  tag_t: scalarset(2);    -- two epochs of one flow slot and base
  data_t: scalarset(2);   -- request timestamps
  slot_t: 0..SLOTS-1;
  kind_t: enum { INSERT, RELEASE };

  row_t: record
    valid: array [slot_t] of boolean;
    tag: tag_t;
    ts: array [slot_t] of data_t;
  end;

  probe_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    tag: tag_t;
    slot: slot_t;
    ts: data_t;      -- insert only
    aged: boolean;   -- the bucket is over age for this probe
  end;

  -- P0 and P1: the probe and the row that the macro returned for it
  early_t: record
    probe: probe_t;
    data: row_t;
  end;

  -- P3: results of P2 and the write register
  commit_t: record
    probe: probe_t;
    room: boolean;
    start: boolean;
    changed: boolean;
    released: boolean;
    row: row_t;
  end;

  -- P4 and P5: write registers that counted
  late_t: record
    valid: boolean;
    index: index_t;
    row: row_t;
  end;

var
  issued: 0..EVENTS;
  table: array [index_t] of row_t;
  reference: array [index_t] of row_t;
  p0: early_t;
  p1: early_t;
  p3: commit_t;
  p4: late_t;
  p5: late_t;

-- ROW HELPERS

function empty(r: row_t): boolean;
begin
  return forall k: slot_t do !r.valid[k] end;
end;

procedure tidy(var r: row_t);
begin
  for k: slot_t do
    if !r.valid[k] then undefine r.ts[k]; end;
  end;
  if empty(r) then
    undefine r.tag;
  end;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  if exists k: slot_t do a.valid[k] != b.valid[k] end then
    return false;
  end;
  if exists k: slot_t do a.valid[k] & a.ts[k] != b.ts[k] end then
    return false;
  end;
  return empty(a) | a.tag = b.tag;
end;

procedure clear_row(var r: row_t);
begin
  for k: slot_t do r.valid[k] := false; end;
  tidy(r);
end;

procedure clear_probe(var p: probe_t);
begin
  p.valid := false;
  undefine p.kind;
  undefine p.index;
  undefine p.tag;
  undefine p.slot;
  undefine p.ts;
  undefine p.aged;
end;

-- P2 COMPUTE

function over_age(r: row_t; p: probe_t): boolean;
begin
  return !empty(r) & p.aged;
end;

-- Any other tag is another epoch of the same flow slot and base
function stale(r: row_t; p: probe_t): boolean;
begin
  return !empty(r) & (r.tag != p.tag | over_age(r, p));
end;

function room(r: row_t; p: probe_t): boolean;
begin
  return empty(r) | stale(r, p) | !r.valid[p.slot];
end;

function compute(r: row_t; p: probe_t): commit_t;
var
  c: commit_t;
  hit: boolean;
begin
  c.probe := p;
  c.row := r;
  c.room := false;
  c.start := false;
  c.changed := false;
  c.released := false;
  if p.kind = INSERT then
    c.room := room(r, p);
    c.start := empty(r) | stale(r, p);
    if c.start then
      clear_row(c.row);
      c.row.tag := p.tag;
    end;
    c.row.valid[p.slot] := true;
    c.row.ts[p.slot] := p.ts;
  else
    hit := !empty(r) & r.tag = p.tag;
    if hit & over_age(r, p) then
      clear_row(c.row);
      c.changed := true;
    elsif hit then
      for k: slot_t do
        if k <= p.slot & r.valid[k] then
          c.row.valid[k] := false;
          c.released := true;
        end;
      end;
      c.changed := c.released;
    end;
  end;
  -- a write register that can never count carries nothing
  if (p.kind = INSERT & !c.room) | (p.kind = RELEASE & !c.changed) then
    c.start := false;
    clear_row(c.row);
  end;
  tidy(c.row);
  return c;
end;

-- P3 COMMIT

function writes(c: commit_t; lower: boolean): boolean;
begin
  if !c.probe.valid then
    return false;
  elsif c.probe.kind = INSERT then
    return c.room & !lower;
  else
    return c.changed;
  end;
end;

function counts(c: commit_t; lower: boolean): boolean;
begin
  if c.probe.valid & c.probe.kind = RELEASE & STRICT_RELEASE then
    return c.released;
  else
    return writes(c, lower);
  end;
end;

-- Write by bit mask into the macro row, and set or clear the slot valid bits
procedure write_table(c: commit_t);
var
  i: index_t;
begin
  i := c.probe.index;
  if c.probe.kind = INSERT then
    if c.start then
      for k: slot_t do table[i].valid[k] := false; end;
      table[i].tag := c.row.tag;
    end;
    table[i].valid[c.probe.slot] := true;
    table[i].ts[c.probe.slot] := c.row.ts[c.probe.slot];
  else
    for k: slot_t do
      table[i].valid[k] := table[i].valid[k] & c.row.valid[k];
    end;
  end;
  tidy(table[i]);
end;

-- REFERENCE
-- Updated in event order at each event's commit

procedure update_reference(p: probe_t; lower: boolean);
var
  c: commit_t;
begin
  c := compute(reference[p.index], p);
  if writes(c, lower) then
    reference[p.index] := c.row;
  end;
end;

-- BYPASS
-- Newest first: P3 when it commits, then P4, P5 and the read data

function bucket(p: probe_t; data: row_t; p3_counts: boolean): row_t;
begin
  if p3.probe.valid & p3_counts & p3.probe.index = p.index then
    return p3.row;
  elsif p4.valid & p4.index = p.index then
    return p4.row;
  elsif p5.valid & p5.index = p.index & !BUG_NO_P5 then
    return p5.row;
  else
    return data;
  end;
end;

-- CLOCK EDGE
-- write_first gives the macro's order of a read and a write of one row at this edge

procedure edge(incoming: probe_t; write_first: boolean; lower: boolean);
var
  before: row_t;
  view: row_t;
  next3: commit_t;
  wrote: boolean;
  counted: boolean;
begin
  wrote := writes(p3, lower);
  counted := counts(p3, lower);

  -- macro write at the end of P3, with the read of the incoming probe
  if incoming.valid then
    before := table[incoming.index];
  end;
  if wrote then
    write_table(p3);
  end;
  if p3.probe.valid then
    update_reference(p3.probe, lower);
  end;

  -- P2 of the event in P1
  if p1.probe.valid then
    view := bucket(p1.probe, p1.data, counted);
    assert same_row(view, reference[p1.probe.index])
      "P2 does not see the bucket as the earlier events left it";
    next3 := compute(view, p1.probe);
  else
    clear_probe(next3.probe);
    next3.room := false;
    next3.start := false;
    next3.changed := false;
    next3.released := false;
    clear_row(next3.row);
  end;

  -- shift
  p5 := p4;
  p4.valid := counted;
  if counted then
    p4.index := p3.probe.index;
    p4.row := p3.row;
  else
    undefine p4.index;
    clear_row(p4.row);
  end;
  p3 := next3;
  if !p3.probe.valid | p3.probe.kind = RELEASE then
    p3.room := false;
  end;
  if !p3.probe.valid | p3.probe.kind = INSERT then
    p3.changed := false;
    p3.released := false;
  end;
  p1 := p0;
  p0.probe := incoming;
  if incoming.valid then
    if write_first then
      p0.data := table[incoming.index];
    else
      p0.data := before;
    end;
  else
    clear_row(p0.data);
  end;
end;

-- RULES

function order_matters(i: index_t; lower: boolean): boolean;
begin
  return writes(p3, lower) & p3.probe.index = i;
end;

function lower_matters(): boolean;
begin
  return p3.probe.valid & p3.probe.kind = INSERT & p3.room;
end;

ruleset i: index_t; t: tag_t; s: slot_t; d: data_t;
        write_first: boolean; lower: boolean do
  rule "edge with an insert"
    issued < EVENTS &
    (!lower | lower_matters()) & (!write_first | order_matters(i, lower))
  ==>
  var
    p: probe_t;
  begin
    p.valid := true;
    p.kind := INSERT;
    p.index := i;
    p.tag := t;
    p.slot := s;
    p.ts := d;
    p.aged := false;
    issued := issued + 1;
    edge(p, write_first, lower);
  end;
end;

ruleset i: index_t; t: tag_t; s: slot_t; aged: boolean;
        write_first: boolean; lower: boolean do
  rule "edge with a release"
    issued < EVENTS &
    (!lower | lower_matters()) & (!write_first | order_matters(i, lower))
  ==>
  var
    p: probe_t;
  begin
    p.valid := true;
    p.kind := RELEASE;
    p.index := i;
    p.tag := t;
    p.slot := s;
    undefine p.ts;
    p.aged := aged;
    issued := issued + 1;
    edge(p, write_first, lower);
  end;
end;

ruleset lower: boolean do
  rule "edge without a probe"
    !lower | lower_matters()
  ==>
  var
    p: probe_t;
  begin
    clear_probe(p);
    edge(p, false, lower);
  end;
end;

-- Any contents in one bucket, the other empty, and an empty pipeline
ruleset v0: boolean; v1: boolean; t: tag_t; d0: data_t; d1: data_t do
  startstate "idle"
  var
    first: boolean;
  begin
    issued := 0;
    first := true;
    for i: index_t do
      table[i].valid[0] := first & v0;
      table[i].valid[1] := first & v1;
      table[i].tag := t;
      table[i].ts[0] := d0;
      table[i].ts[1] := d1;
      first := false;
      tidy(table[i]);
      reference[i] := table[i];
    end;
    clear_probe(p0.probe);
    clear_row(p0.data);
    clear_probe(p1.probe);
    clear_row(p1.data);
    clear_probe(p3.probe);
    p3.room := false;
    p3.start := false;
    p3.changed := false;
    p3.released := false;
    clear_row(p3.row);
    p4.valid := false;
    undefine p4.index;
    clear_row(p4.row);
    p5.valid := false;
    undefine p5.index;
    clear_row(p5.row);
  end;
end;

invariant "the table holds what the reference holds"
  forall i: index_t do same_row(table[i], reference[i]) end;
