const
  FLOWS: 3;                  -- key flows, all hashing to this bucket pair
  RECORD_DEPTH: 2;           -- write-backs kept for forwarding, (W - 3) / 2 with W = 7
  CANCEL_IN_RECORD: true;    -- merge result also removes a cancelled insert from the record
  WRITERS_IN_RECORD: true;   -- sweep and register writes forward like key write-backs

type
  Flow: scalarset(FLOWS);
  Sub: 0..1;
  Way: 0..1;
  PortSub: 0..0;             -- register accesses reach sub-table 0 only, to bound the run

  -- An entry written through the register port belongs to no key flow.
  Entry: record
    valid: boolean;
    software: boolean;
    flow: Flow;
    expired: boolean;
  end;

  Pair: array [Sub] of array [Way] of Entry;
  Enables: array [Sub] of array [Way] of boolean;
  Slots: 0..4;

  Kind: enum { KEY, REG_READ, REG_WRITE, SWEEP };

  -- One slot's operation between its read (even edge) and its decision (E5).
  Operation: record
    busy: boolean;
    kind: Kind;
    flow: Flow;
    track: boolean;          -- registered merge result, seen by the tracker only after E5
    sub: Sub;
    way: Way;
    data: Entry;
    view: Pair;              -- SRAM words read at E2
  end;

  -- One write-back, from its decision at E5 until two slots later.
  Write: record
    valid: boolean;
    forward: boolean;
    enable: Enables;
    data: Pair;
    insert: boolean;
    insert_sub: Sub;
    insert_way: Way;
    track: boolean;
  end;

  Depth: 1..2;

var
  odd: boolean;              -- the next edge is odd
  bank: Pair;                -- the four SRAM words of the pair
  golden: Pair;              -- the table with every decided operation applied at once
  reading: Operation;        -- read at the last even edge, bank results at the next
  deciding: Operation;       -- decides at the next odd edge
  recorded: array [Depth] of Write;  -- the write-back record, youngest first

-- ENTRY HELPERS

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

function live(e: Entry): boolean;
begin
  return e.valid & !e.expired;
end;

function holds(e: Entry; f: Flow): boolean;
begin
  return e.valid & !e.software & e.flow = f;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if a.software != b.software | a.expired != b.expired then
    return false;
  end;
  return a.software | a.flow = b.flow;
end;

function same_pair(a: Pair; b: Pair): boolean;
begin
  for s: Sub do
    for w: Way do
      if !same_entry(a[s][w], b[s][w]) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure age_entry(var e: Entry);
begin
  if e.valid then
    e.expired := true;
  end;
end;

procedure patch(var p: Pair; enable: Enables; data: Pair);
begin
  for s: Sub do
    for w: Way do
      if enable[s][w] then
        p[s][w] := data[s][w];
      end;
    end;
  end;
end;

function copies(p: Pair; f: Flow): Slots;
var n: Slots;
begin
  n := 0;
  for s: Sub do
    for w: Way do
      if holds(p[s][w], f) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_write(var item: Write);
begin
  undefine item;
  item.valid := false;
end;

-- The write enable stays on for a cancelled insert and the way is written zero, so an
-- expired entry that the insert would have replaced is still cleared.
procedure cancel(var item: Write);
begin
  if item.valid & item.insert & !item.track then
    clear_entry(item.data[item.insert_sub][item.insert_way]);
  end;
end;

-- ONE OPERATION ON A VIEW OF THE PAIR

procedure serve(kind: Kind; flow: Flow; track: boolean; sub: Sub; way: Way; value: Entry;
                view: Pair; var result: Write; var hit: boolean; var entry: Entry);
var
  load: array [Sub] of 0..2;
  target: Sub;
begin
  for s: Sub do
    for w: Way do
      result.enable[s][w] := false;
      clear_entry(result.data[s][w]);
    end;
  end;
  result.insert := false;
  hit := false;
  clear_entry(entry);

  switch kind
  case REG_READ:
    entry := view[sub][way];

  case REG_WRITE:
    result.enable[sub][way] := true;
    result.data[sub][way] := value;

  case KEY, SWEEP:
    -- clear timed-out entries
    for s: Sub do
      for w: Way do
        if view[s][w].valid & !live(view[s][w]) then
          result.enable[s][w] := true;
        end;
      end;
    end;
    if kind = SWEEP then
      return;
    end;

    -- refresh on hit
    for s: Sub do
      for w: Way do
        if live(view[s][w]) & holds(view[s][w], flow) then
          hit := true;
          result.enable[s][w] := true;
          result.data[s][w] := view[s][w];
        end;
      end;
    end;
    if hit | !track then
      return;
    end;

    -- insert into the less-loaded sub-table, first free way
    for s: Sub do
      load[s] := 0;
      for w: Way do
        if live(view[s][w]) then
          load[s] := load[s] + 1;
        end;
      end;
    end;
    target := (load[0] <= load[1]) ? 0 : 1;
    for w: Way do
      if !result.insert & !live(view[target][w]) then
        result.insert := true;
        result.insert_sub := target;
        result.insert_way := w;
        result.enable[target][w] := true;
        result.data[target][w].valid := true;
        result.data[target][w].software := false;
        result.data[target][w].flow := flow;
        result.data[target][w].expired := false;
      end;
    end;
  end;
end;

-- CLOCK EDGES

procedure tick_all();
begin
  for s: Sub do
    for w: Way do
      age_entry(bank[s][w]);
      age_entry(golden[s][w]);
      if reading.busy then
        age_entry(reading.view[s][w]);
      end;
      if deciding.busy then
        age_entry(deciding.view[s][w]);
      end;
      for d: Depth do
        if recorded[d].valid then
          age_entry(recorded[d].data[s][w]);
        end;
      end;
    end;
  end;
end;

-- Even edge: the new slot's SRAM read, bank results of the previous slot, and the
-- merge result of the slot before that reaching the record. The time stamp is taken to
-- move only here, which still puts a tick between every read and its decision.
procedure even_edge(o: Operation; tick: boolean);
begin
  deciding := reading;
  reading := o;
  if o.busy then
    reading.view := bank;
  end;

  if CANCEL_IN_RECORD then
    cancel(recorded[1]);
  end;

  if tick then
    tick_all();
  end;
  odd := true;
end;

-- Odd edge: write-back at W of the oldest slot, decision at E5 of the next one.
procedure odd_edge();
var
  view: Pair;
  next: Write;
  golden_write: Write;
  hit: boolean;
  entry: Entry;
  golden_hit: boolean;
  golden_entry: Entry;
begin
  -- write at W, gated by the merge result
  next := recorded[1];
  cancel(next);
  if next.valid then
    patch(bank, next.enable, next.data);
  end;

  -- decision with forwarding, oldest record entry first
  clear_write(next);
  if deciding.busy then
    alias o: deciding do
      view := o.view;
      if RECORD_DEPTH = 2 & recorded[2].valid & recorded[2].forward then
        patch(view, recorded[2].enable, recorded[2].data);
      end;
      if recorded[1].valid & recorded[1].forward then
        patch(view, recorded[1].enable, recorded[1].data);
      end;

      -- the tracker inserts on a miss before it knows the merge result
      serve(o.kind, o.flow, true, o.sub, o.way, o.data, view, next, hit, entry);
      next.valid := o.kind != REG_READ;
      next.forward := o.kind = KEY | WRITERS_IN_RECORD;
      next.track := o.kind != KEY | o.track;
      if !next.valid then
        clear_write(next);
      end;

      clear_write(golden_write);
      serve(o.kind, o.flow, o.track, o.sub, o.way, o.data, golden, golden_write, golden_hit, golden_entry);
      patch(golden, golden_write.enable, golden_write.data);

      assert hit = golden_hit "connection hit differs from the table";
      assert same_entry(entry, golden_entry) "register read differs from the table";
    end;
  end;

  -- the merge result has been applied by now
  if RECORD_DEPTH = 2 then
    recorded[2] := recorded[1];
    if recorded[2].valid then
      recorded[2].insert := false;
      undefine recorded[2].insert_sub;
      undefine recorded[2].insert_way;
      undefine recorded[2].track;
    end;
  end;
  recorded[1] := next;
  undefine deciding;
  deciding.busy := false;
  odd := false;
end;

-- Rules are listed keys first, so that a counterexample found single-threaded uses keys
-- where it can.
rule "odd edge"
  odd
==>
begin
  odd_edge();
end;

ruleset tick: boolean; f: Flow; track: boolean do
  rule "even edge, key"
    !odd
  ==>
  var o: Operation;
  begin
    undefine o;
    o.busy := true;
    o.kind := KEY;
    o.flow := f;
    o.track := track;
    even_edge(o, tick);
  end;
end;

ruleset tick: boolean do
  rule "even edge, idle slot"
    !odd
  ==>
  var o: Operation;
  begin
    undefine o;
    o.busy := false;
    even_edge(o, tick);
  end;
end;

ruleset tick: boolean; s: PortSub; w: Way do
  rule "even edge, register read"
    !odd
  ==>
  var o: Operation;
  begin
    undefine o;
    o.busy := true;
    o.kind := REG_READ;
    o.sub := s;
    o.way := w;
    even_edge(o, tick);
  end;
end;

ruleset tick: boolean; s: PortSub; w: Way; install: boolean do
  rule "even edge, register write"
    !odd
  ==>
  var o: Operation;
  begin
    undefine o;
    o.busy := true;
    o.kind := REG_WRITE;
    o.sub := s;
    o.way := w;
    clear_entry(o.data);
    if install then
      o.data.valid := true;
      o.data.software := true;
      o.data.expired := false;
    end;
    even_edge(o, tick);
  end;
end;

ruleset tick: boolean do
  rule "even edge, sweep"
    !odd
  ==>
  var o: Operation;
  begin
    undefine o;
    o.busy := true;
    o.kind := SWEEP;
    even_edge(o, tick);
  end;
end;

startstate "reset"
begin
  odd := false;
  for s: Sub do
    for w: Way do
      clear_entry(bank[s][w]);
      clear_entry(golden[s][w]);
    end;
  end;
  undefine reading;
  reading.busy := false;
  undefine deciding;
  deciding.busy := false;
  for d: Depth do
    clear_write(recorded[d]);
  end;
end;

-- PROPERTIES

-- Only the youngest record entry is still to be written.
function committed_matches(): boolean;
var
  p: Pair;
  pending: Write;
begin
  p := bank;
  pending := recorded[1];
  cancel(pending);
  if pending.valid then
    patch(p, pending.enable, pending.data);
  end;
  return same_pair(p, golden);
end;

invariant "one entry per flow in the bank"
  forall f: Flow do copies(bank, f) <= 1 end;

invariant "one entry per flow in the table"
  forall f: Flow do copies(golden, f) <= 1 end;

invariant "bank and pending write-back equal the table"
  committed_matches();

liveness "pipeline drains"
  !reading.busy & !deciding.busy & !recorded[1].valid;
