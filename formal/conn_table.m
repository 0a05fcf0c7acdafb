const
  FLOWS: 3;              -- key flows, all hashing to this bucket pair
  MAX_OPS: 2;            -- operations between their read and their write-back
  FORWARD: true;         -- a decision patches every younger operation already read

type
  Flow: scalarset(FLOWS);
  Sub: 0..1;
  Way: 0..1;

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
  Message: enum { NONE, VERDICT, READ_DATA, WRITE_ACK, SWEEP_DONE };

  Request: record
    kind: Kind;
    flow: Flow;
    track: boolean;
    sub: Sub;
    way: Way;
    data: Entry;
  end;

  Operation: record
    request: Request;
    decided: boolean;
    view: Pair;          -- read data, patched until the decision
    enable: Enables;     -- write-back, once decided
    data: Pair;
  end;

  Requester: record
    busy: boolean;
    kind: Kind;
    inbox: Message;
  end;

  OpIndex: 0..MAX_OPS - 1;
  OpCount: 0..MAX_OPS;

var
  bank: Pair;            -- the four SRAM words of the pair
  golden: Pair;          -- the table with every decided operation applied at once
  ops: array [OpIndex] of Operation;
  count: OpCount;
  sources: array [Flow] of Requester;
  port: Requester;
  sweeper: Requester;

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

-- ONE OPERATION ON A VIEW OF THE PAIR

procedure serve(request: Request; view: Pair; var enable: Enables; var data: Pair;
                var hit: boolean; var entry: Entry);
var
  load: array [Sub] of 0..2;
  target: Sub;
  placed: boolean;
begin
  for s: Sub do
    for w: Way do
      enable[s][w] := false;
      clear_entry(data[s][w]);
    end;
  end;
  hit := false;
  clear_entry(entry);

  switch request.kind
  case REG_READ:
    entry := view[request.sub][request.way];

  case REG_WRITE:
    enable[request.sub][request.way] := true;
    data[request.sub][request.way] := request.data;

  case KEY, SWEEP:
    -- clear timed-out entries
    for s: Sub do
      for w: Way do
        if view[s][w].valid & !live(view[s][w]) then
          enable[s][w] := true;
        end;
      end;
    end;
    if request.kind = SWEEP then
      return;
    end;

    -- refresh on hit
    for s: Sub do
      for w: Way do
        if live(view[s][w]) & holds(view[s][w], request.flow) then
          hit := true;
          enable[s][w] := true;
          data[s][w] := view[s][w];
        end;
      end;
    end;
    if hit | !request.track then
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
    placed := false;
    for w: Way do
      if !placed & !live(view[target][w]) then
        placed := true;
        enable[target][w] := true;
        data[target][w].valid := true;
        data[target][w].software := false;
        data[target][w].flow := request.flow;
        data[target][w].expired := false;
      end;
    end;
  end;
end;

-- RESPONSES

-- Responses carry no data here, because the decision already compared it with the table.
procedure deliver(var who: Requester; m: Message);
begin
  assert who.inbox = NONE "second response to one request";
  who.inbox := m;
end;

procedure send(request: Request; m: Message);
begin
  switch request.kind
  case KEY: deliver(sources[request.flow], m);
  case SWEEP: deliver(sweeper, m);
  else deliver(port, m);
  end;
end;

function expected(k: Kind): Message;
begin
  switch k
  case KEY: return VERDICT;
  case REG_READ: return READ_DATA;
  case REG_WRITE: return WRITE_ACK;
  else return SWEEP_DONE;
  end;
end;

procedure receive(var who: Requester);
begin
  if !who.busy then
    error "response to a requester with nothing outstanding";
  end;
  if who.inbox != expected(who.kind) then
    error "response of the wrong kind";
  end;
  undefine who;
  who.busy := false;
  who.inbox := NONE;
end;

-- REQUESTS

function committed(): Pair;
var p: Pair;
begin
  p := bank;
  for i: OpIndex do
    if i < count then
      if ops[i].decided then
        patch(p, ops[i].enable, ops[i].data);
      end;
    end;
  end;
  return p;
end;

-- Compare inside a function, because the invariant cannot take a record from a call.
function committed_matches(): boolean;
var p: Pair;
begin
  p := committed();
  return same_pair(p, golden);
end;

procedure issue(var who: Requester; request: Request);
var o: Operation;
begin
  who.busy := true;
  who.kind := request.kind;
  undefine o;
  o.request := request;
  o.decided := false;

  -- read, patched with every decided write still on its way to the bank
  o.view := committed();

  ops[count] := o;
  count := count + 1;
end;

function idle(who: Requester): boolean;
begin
  return !who.busy & who.inbox = NONE & count < MAX_OPS;
end;

ruleset f: Flow; track: boolean do
  rule "key"
    idle(sources[f])
  ==>
  var request: Request;
  begin
    undefine request;
    request.kind := KEY;
    request.flow := f;
    request.track := track;
    issue(sources[f], request);
  end;
end;

ruleset s: Sub; w: Way do
  rule "register read"
    idle(port)
  ==>
  var request: Request;
  begin
    undefine request;
    request.kind := REG_READ;
    request.sub := s;
    request.way := w;
    issue(port, request);
  end;
end;

ruleset s: Sub; w: Way; install: boolean do
  rule "register write"
    idle(port)
  ==>
  var request: Request;
  begin
    undefine request;
    request.kind := REG_WRITE;
    request.sub := s;
    request.way := w;
    clear_entry(request.data);
    if install then
      request.data.valid := true;
      request.data.software := true;
      request.data.expired := false;
    end;
    issue(port, request);
  end;
end;

rule "sweep"
  idle(sweeper)
==>
var request: Request;
begin
  undefine request;
  request.kind := SWEEP;
  issue(sweeper, request);
end;

-- DECISION, OLDEST UNDECIDED OPERATION FIRST

ruleset i: OpIndex do
  rule "decide"
    i < count & !ops[i].decided & forall j: OpIndex do j < i -> ops[j].decided end
  ==>
  var
    hit: boolean;
    entry: Entry;
    golden_enable: Enables;
    golden_data: Pair;
    golden_hit: boolean;
    golden_entry: Entry;
  begin
    alias o: ops[i] do
      serve(o.request, o.view, o.enable, o.data, hit, entry);
      serve(o.request, golden, golden_enable, golden_data, golden_hit, golden_entry);
      patch(golden, golden_enable, golden_data);

      assert hit = golden_hit "verdict differs from the table";
      assert same_entry(entry, golden_entry) "register read differs from the table";

      -- forward to younger operations already read
      if FORWARD then
        for j: OpIndex do
          if j > i & j < count then
            patch(ops[j].view, o.enable, o.data);
          end;
        end;
      end;

      o.decided := true;
      undefine o.view;

      switch o.request.kind
      case KEY: send(o.request, VERDICT);
      case REG_READ: send(o.request, READ_DATA);
      case SWEEP: send(o.request, SWEEP_DONE);
      else
      end;
    end;
  end;
end;

-- WRITE-BACK INTO THE BANK, IN DECISION ORDER

rule "write back"
  count > 0 & ops[0].decided
==>
begin
  patch(bank, ops[0].enable, ops[0].data);
  if ops[0].request.kind = REG_WRITE then
    assert same_entry(bank[ops[0].request.sub][ops[0].request.way], ops[0].data[ops[0].request.sub][ops[0].request.way])
      "register write not in the bank at its acknowledge";
    send(ops[0].request, WRITE_ACK);
  end;

  for i: OpIndex do
    if i + 1 < count then
      ops[i] := ops[i + 1];
    end;
  end;
  undefine ops[count - 1];
  count := count - 1;
end;

-- TIME

rule "tick"
  true
==>
begin
  for s: Sub do
    for w: Way do
      age_entry(bank[s][w]);
      age_entry(golden[s][w]);
      for i: OpIndex do
        if i < count then
          if ops[i].decided then
            age_entry(ops[i].data[s][w]);
          else
            age_entry(ops[i].view[s][w]);
          end;
        end;
      end;
    end;
  end;
end;

-- REQUESTERS TAKE THEIR RESPONSE

ruleset f: Flow do
  rule "verdict to source"
    sources[f].inbox != NONE
  ==>
  begin
    receive(sources[f]);
  end;
end;

rule "response to register port"
  port.inbox != NONE
==>
begin
  receive(port);
end;

rule "response to sweep engine"
  sweeper.inbox != NONE
==>
begin
  receive(sweeper);
end;

startstate "reset"
begin
  for s: Sub do
    for w: Way do
      clear_entry(bank[s][w]);
      clear_entry(golden[s][w]);
    end;
  end;
  undefine ops;
  count := 0;
  for f: Flow do
    undefine sources[f];
    sources[f].busy := false;
    sources[f].inbox := NONE;
  end;
  undefine port;
  port.busy := false;
  port.inbox := NONE;
  undefine sweeper;
  sweeper.busy := false;
  sweeper.inbox := NONE;
end;

-- PROPERTIES

invariant "one entry per flow in the bank"
  forall f: Flow do copies(bank, f) <= 1 end;

invariant "one entry per flow in the table"
  forall f: Flow do copies(golden, f) <= 1 end;

invariant "bank and pending write-backs equal the table"
  committed_matches();

liveness "every request completes"
  count = 0 & !port.busy & !sweeper.busy & forall f: Flow do !sources[f].busy end;
