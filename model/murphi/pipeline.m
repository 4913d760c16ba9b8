-- Minette-DUP pending bank pipeline

const
  DEPTH: 4;
  SET_COUNT: 5;
  MAX_WAIT: 2;

  -- Set to false to check only the granted write, as the design was first
  -- written. A grant can then take away the drain that an earlier write
  -- needs, and the buffer overflows.
  CHECK_WRITES_IN_FLIGHT: true;

type
  SetIndex: scalarset(SET_COUNT);
  Value: scalarset(2);
  Count: 0..DEPTH;
  Slot: 0..DEPTH - 1;
  Stage: 0..3;

  -- Every access writes its set. The value it writes is chosen when it
  -- completes, which covers a rewrite of the value read as well as a new one.
  Request: record
    valid: boolean;
    set: SetIndex;
  end;

  Entry: record
    set: SetIndex;
    value: Value;
  end;

  Buffer: record
    count: Count;
    entry: array [Slot] of Entry;
  end;

  Model: record
    count: Count;
    set: array [Slot] of SetIndex;
  end;

var
  -- lane request at the head of the allocator queue
  lane: Request;
  wait: 0..MAX_WAIT + 1;
  run: Request;                 -- lane grant of the last cycle

  -- pipeline registers, loaded on consecutive edges after the grant
  issue: Request;
  relay2: Request;
  relay3: Request;
  bank: Request;
  read_data: Value;

  -- bank storage
  buffer: Buffer;
  memory: array [SetIndex] of Value;

  -- allocator copy of the grants in flight (issue first) and of the buffer
  granted: array [Stage] of Request;
  model: Model;

  -- newest value of every set, written as each access completes. Accesses
  -- complete in grant order, four edges after their grant.
  reference: array [SetIndex] of Value;


-- Allocator model of the buffer

function Find(m: Model; s: SetIndex): boolean;
begin
  for i: Slot do
    if i < m.count & m.set[i] = s then
      return true;
    end;
  end;
  return false;
end;

procedure ModelEdge(var m: Model; read: boolean; load: Request;
                    var fits: boolean);
begin
  -- drain the oldest entry on an edge without a read
  if !read & m.count > 0 then
    for i: Slot do
      if i + 1 < m.count then
        m.set[i] := m.set[i + 1];
      end;
    end;
    m.count := m.count - 1;
    undefine m.set[m.count];
  end;

  -- merge or append the completing write
  if load.valid & !Find(m, load.set) then
    if m.count < DEPTH then
      m.set[m.count] := load.set;
      m.count := m.count + 1;
    else
      fits := false;
    end;
  end;
end;

-- A grant in this cycle loads its write four edges later. Play the model
-- forward over the writes already in flight and the reads already known.
-- No drain is counted on the loading edge, because the read on that edge
-- belongs to the next grant.
function Room(s: SetIndex): boolean;
var
  m: Model;
  fits: boolean;
begin
  m := model;
  fits := true;
  ModelEdge(m, granted[2].valid, granted[3], fits);
  ModelEdge(m, granted[1].valid, granted[2], fits);
  ModelEdge(m, granted[0].valid, granted[1], fits);
  ModelEdge(m, true, granted[0], fits);
  return (fits | !CHECK_WRITES_IN_FLIGHT) & (m.count < DEPTH | Find(m, s));
end;

-- Sets held by the buffer or by writes in flight
function Busy(): 0..DEPTH + 4;
var
  n: 0..DEPTH + 4;
begin
  n := model.count;
  for k: Stage do
    if granted[k].valid & !Find(model, granted[k].set)
       & !(exists j: Stage do j < k & granted[j].valid
           & granted[j].set = granted[k].set end) then
      n := n + 1;
    end;
  end;
  return n;
end;


-- Bank write buffer

function Forward(s: SetIndex; from_memory: Value): Value;
begin
  for i: Slot do
    if i < buffer.count & buffer.entry[i].set = s then
      return buffer.entry[i].value;
    end;
  end;
  return from_memory;
end;

procedure BufferDrain();
begin
  memory[buffer.entry[0].set] := buffer.entry[0].value;
  for i: Slot do
    if i + 1 < buffer.count then
      buffer.entry[i] := buffer.entry[i + 1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.entry[buffer.count];
end;

-- A write to the set that drains on the same edge takes a new entry, so
-- the drain must come first.
procedure BufferLoad(s: SetIndex; v: Value);
begin
  for i: Slot do
    if i < buffer.count & buffer.entry[i].set = s then
      buffer.entry[i].value := v;
      return;
    end;
  end;
  assert buffer.count < DEPTH "write buffer overflows";
  buffer.entry[buffer.count].set := s;
  buffer.entry[buffer.count].value := v;
  buffer.count := buffer.count + 1;
end;


procedure Idle(var r: Request);
begin
  r.valid := false;
  undefine r.set;
end;


startstate "reset"
var
  first: Value;
begin
  Idle(lane);
  wait := 0;
  Idle(run);
  Idle(issue);
  Idle(relay2);
  Idle(relay3);
  Idle(bank);
  undefine read_data;
  buffer.count := 0;
  undefine buffer.entry;

  -- init sweep leaves one value in every set
  for v: Value do
    first := v;
  end;
  for s: SetIndex do
    memory[s] := first;
    reference[s] := first;
  end;

  for k: Stage do
    Idle(granted[k]);
  end;
  model.count := 0;
  undefine model.set;
end;


-- One clock cycle, ending with the rising edge. The inputs of the cycle are
-- the value that the completing access writes, a sweeper visit offered to
-- the allocator, and a lane request that reaches the allocator queue.

procedure Cycle(value: Value; visit: Request; arrive: Request);
var
  result: Value;
  read: boolean;
  grant: Request;
  taken: boolean;
  fits: boolean;
begin
  -- check the read of the access in the bank register
  if bank.valid then
    result := Forward(bank.set, read_data);
    assert result = reference[bank.set]
      "read misses the newest value of its set";
    reference[bank.set] := value;
  end;

  -- allocate the bank, lane first
  taken := lane.valid & Room(lane.set);
  if taken then
    grant := lane;
  elsif visit.valid & !lane.valid & model.count = 0 then
    grant := visit;
  else
    Idle(grant);
  end;

  -- check the stated rates
  if lane.valid & run.valid & run.set = lane.set then
    assert taken "run on one set is held back";
  end;
  if lane.valid & Busy() < DEPTH then
    assert taken "request is held back with room in the buffer";
  end;

  -- rising edge: the port reads if an address is due, else drains
  read := relay3.valid;
  if !read & buffer.count > 0 then
    BufferDrain();
  end;
  if bank.valid then
    BufferLoad(bank.set, value);
  end;
  if read then
    read_data := memory[relay3.set];
  else
    undefine read_data;
  end;

  -- rising edge: allocator model
  fits := true;
  ModelEdge(model, granted[2].valid, granted[3], fits);
  assert fits "write in flight overflows the allocator model";
  granted[3] := granted[2];
  granted[2] := granted[1];
  granted[1] := granted[0];
  granted[0] := grant;

  -- rising edge: pipeline registers
  bank := relay3;
  relay3 := relay2;
  relay2 := issue;
  issue := grant;

  -- rising edge: lane queue
  if taken then
    run := lane;
    Idle(lane);
    wait := 0;
  else
    Idle(run);
    if lane.valid then
      wait := wait + 1;
    end;
  end;
  if arrive.valid then
    assert !lane.valid "lane request overwrites the queue head";
    lane := arrive;
  end;
end;

function Access(set: SetIndex): Request;
var
  r: Request;
begin
  r.valid := true;
  r.set := set;
  return r;
end;

function None(): Request;
var
  r: Request;
begin
  Idle(r);
  return r;
end;

-- A new lane request can follow one that leaves in the same cycle.
function Free(): boolean;
begin
  return !lane.valid | Room(lane.set);
end;

-- The value matters only when an access completes.
function Unused(): Value;
var
  v: Value;
begin
  for s: SetIndex do
    v := memory[s];
  end;
  return v;
end;

ruleset value: Value do
  rule "clock"
    bank.valid
  ==>
  begin
    Cycle(value, None(), None());
  end;
end;

rule "clock, bank idle"
  !bank.valid
==>
begin
  Cycle(Unused(), None(), None());
end;

ruleset value: Value; visit: SetIndex do
  rule "clock with visit"
    bank.valid & !lane.valid
  ==>
  begin
    Cycle(value, Access(visit), None());
  end;
end;

ruleset visit: SetIndex do
  rule "clock with visit, bank idle"
    !bank.valid & !lane.valid
  ==>
  begin
    Cycle(Unused(), Access(visit), None());
  end;
end;

ruleset value: Value; arrive: SetIndex do
  rule "clock with lane request"
    bank.valid & Free()
  ==>
  begin
    Cycle(value, None(), Access(arrive));
  end;
end;

ruleset arrive: SetIndex do
  rule "clock with lane request, bank idle"
    !bank.valid & Free()
  ==>
  begin
    Cycle(Unused(), None(), Access(arrive));
  end;
end;

ruleset value: Value; visit: SetIndex; arrive: SetIndex do
  rule "clock with visit and lane request"
    bank.valid & !lane.valid
  ==>
  begin
    Cycle(value, Access(visit), Access(arrive));
  end;
end;

ruleset visit: SetIndex; arrive: SetIndex do
  rule "clock with visit and lane request, bank idle"
    !bank.valid & !lane.valid
  ==>
  begin
    Cycle(Unused(), Access(visit), Access(arrive));
  end;
end;


invariant "lane request is granted within two cycles"
  wait <= MAX_WAIT;

invariant "allocator model equals the write buffer"
  model.count = buffer.count
  & forall i: Slot do
      i >= buffer.count | model.set[i] = buffer.entry[i].set
    end;

invariant "buffered writes hold distinct sets"
  forall i: Slot do
    forall j: Slot do
      i >= j | j >= buffer.count | buffer.entry[i].set != buffer.entry[j].set
    end
  end;
