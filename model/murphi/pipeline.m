-- Minette-DUP pending bank pipeline

const
  DEPTH: 2;
  SET_COUNT: 3;
  MAX_WAIT: 2;

  -- Set to false to grant as the design was first written: only the granted
  -- write is checked, on its own load edge and without a drain there, and a
  -- visit only against the buffer as it stands. A grant can then take away the
  -- drain that an earlier write needs, and the buffer overflows.
  CHECK_WRITES_IN_FLIGHT: true;

type
  Macro: 0..1;
  Value: scalarset(2);
  Count: 0..DEPTH;
  Slot: 0..DEPTH - 1;
  Stage: 0..2;

  -- Sets 0 and 1 sit in macro 0 and set 2 in macro 1, which is the least that
  -- lets a third set meet a full buffer in either order of the macros.
  SetIndex: 0..SET_COUNT - 1;

  -- What a set holds: a parked value, or nothing after a hit or an eviction
  Content: record
    empty: boolean;
    value: Value;
  end;

  -- Every access writes its set. What it writes is chosen when it completes:
  -- a newcomer, an erase, or the occupant unchanged.
  Action: enum { PARK, ERASE, KEEP };

  Request: record
    valid: boolean;
    set: SetIndex;
  end;

  -- A KEEP entry holds no data: the macro holds the newest value of its set.
  Entry: record
    set: SetIndex;
    keep: boolean;
    content: Content;
  end;

  Buffer: record
    used: array [Slot] of boolean;
    older: array [Slot] of array [Slot] of boolean;
    entry: array [Slot] of Entry;
  end;

  Model: record
    used: array [Slot] of boolean;
    older: array [Slot] of array [Slot] of boolean;
    set: array [Slot] of SetIndex;
  end;

var
  -- lane request at the head of the allocator queue
  lane: Request;
  wait: 0..MAX_WAIT + 1;
  run: Request;                 -- lane grant of the last cycle

  -- pipeline registers, loaded on consecutive edges after the grant
  issue: Request;
  relay: Request;
  bank: Request;
  read_data: Content;

  -- bank storage
  buffer: Buffer;
  memory: array [SetIndex] of Content;

  -- allocator copy of the grants in flight (issue first) and of the buffer
  granted: array [Stage] of Request;
  model: Model;

  -- newest content of every set, written as each access completes. Accesses
  -- complete in grant order, three edges after their grant.
  reference: array [SetIndex] of Content;


function SameSet(a: SetIndex; b: SetIndex): boolean;
begin
  return a = b;
end;

function MacroOf(s: SetIndex): Macro;
begin
  if s = SET_COUNT - 1 then
    return 1;
  end;
  return 0;
end;

function SameContent(a: Content; b: Content): boolean;
begin
  return a.empty = b.empty & (a.empty | a.value = b.value);
end;


-- Allocator model of the buffer

-- The oldest used entry that the read leaves free, or none
function ModelDrain(m: Model; read: Request): 0..DEPTH;
var
  found: boolean;
begin
  for k: Slot do
    if m.used[k] & !(read.valid & MacroOf(read.set) = MacroOf(m.set[k])) then
      found := true;
      for j: Slot do
        if j != k & m.used[j] & !(read.valid & MacroOf(read.set) = MacroOf(m.set[j]))
           & m.older[j][k] then
          found := false;
        end;
      end;
      if found then
        return k;
      end;
    end;
  end;
  return DEPTH;
end;

procedure ModelEdge(var m: Model; drains: boolean; read: Request; load: Request;
                    var fits: boolean);
var
  drained: 0..DEPTH;
  present: boolean;
  placed: boolean;
begin
  drained := ModelDrain(m, read);
  if drains & drained < DEPTH then
    m.used[drained] := false;
    undefine m.set[drained];
  end;

  -- merge, or append in the first free entry
  if load.valid then
    present := false;
    for k: Slot do
      if m.used[k] & SameSet(m.set[k], load.set) then
        present := true;
      end;
    end;
    if !present then
      placed := false;
      for k: Slot do
        if !placed & !m.used[k] then
          placed := true;
          m.used[k] := true;
          m.set[k] := load.set;
          for j: Slot do
            if j != k then
              m.older[j][k] := true;
              m.older[k][j] := false;
            end;
          end;
        end;
      end;
      if !placed then
        fits := false;
      end;
    end;
  end;
end;

function Idle(): Request;
var
  r: Request;
begin
  r.valid := false;
  undefine r.set;
  return r;
end;

-- A grant in this cycle reads three edges later and loads its write on the
-- edge after. Play the model forward over the writes in flight and the reads
-- already known, up to the grant's own read. The grant's write relies on the
-- next grant to leave a drain on its load edge, which the same check makes
-- that grant do. The first version checked only the grant's own write, on its
-- load edge and without a drain there.
function Room(r: Request): boolean;
var
  m: Model;
  fits: boolean;
  own: boolean;
begin
  m := model;
  fits := true;
  ModelEdge(m, true, granted[1], granted[2], fits);
  ModelEdge(m, true, granted[0], granted[1], fits);
  ModelEdge(m, true, r, granted[0], fits);
  if CHECK_WRITES_IN_FLIGHT then
    return fits;
  end;
  own := true;
  ModelEdge(m, false, r, r, own);
  return own;
end;

-- The model holds nothing now or after the writes in flight. The first
-- version looked only at the model as it stood.
function Empty(): boolean;
var
  m: Model;
  fits: boolean;
begin
  if CHECK_WRITES_IN_FLIGHT & granted[0].valid then
    return false;
  end;
  m := model;
  if !CHECK_WRITES_IN_FLIGHT then
    for k: Slot do
      if m.used[k] then
        return false;
      end;
    end;
    return true;
  end;
  fits := true;
  ModelEdge(m, true, granted[1], granted[2], fits);
  ModelEdge(m, true, granted[0], granted[1], fits);
  for k: Slot do
    if m.used[k] then
      return false;
    end;
  end;
  return true;
end;

-- Sets held by the buffer or by writes in flight
function Busy(): 0..DEPTH + 3;
var
  n: 0..DEPTH + 3;
begin
  n := 0;
  for k: Slot do
    if model.used[k] then
      n := n + 1;
    end;
  end;
  for s: Stage do
    if granted[s].valid
       & !(exists k: Slot do model.used[k] & SameSet(model.set[k], granted[s].set) end)
       & !(exists j: Stage do j < s & granted[j].valid
           & SameSet(granted[j].set, granted[s].set) end) then
      n := n + 1;
    end;
  end;
  return n;
end;


-- Bank write buffer

function Forward(s: SetIndex; from_memory: Content): Content;
begin
  for k: Slot do
    if buffer.used[k] & SameSet(buffer.entry[k].set, s) & !buffer.entry[k].keep then
      return buffer.entry[k].content;
    end;
  end;
  return from_memory;
end;

-- Drain the oldest entry whose macro the read leaves free. A KEEP entry
-- leaves without a write.
procedure BufferDrain(read: Request);
var
  found: boolean;
  k: Slot;
begin
  found := false;
  for i: Slot do
    if !found & buffer.used[i] & !(read.valid & MacroOf(read.set) = MacroOf(buffer.entry[i].set)) then
      found := true;
      for j: Slot do
        if j != i & buffer.used[j] & !(read.valid & MacroOf(read.set) = MacroOf(buffer.entry[j].set))
           & buffer.older[j][i] then
          found := false;
        end;
      end;
      if found then
        k := i;
      end;
    end;
  end;
  if found then
    if !buffer.entry[k].keep then
      memory[buffer.entry[k].set] := buffer.entry[k].content;
    end;
    buffer.used[k] := false;
    undefine buffer.entry[k];
  end;
end;

-- A write to the set that drains on the same edge takes a new entry, so the
-- drain must come first. An unchanged occupant leaves a merged entry as it is
-- and appends an entry that only marks the set.
procedure BufferLoad(s: SetIndex; action: Action; v: Value);
var
  placed: boolean;
begin
  for k: Slot do
    if buffer.used[k] & SameSet(buffer.entry[k].set, s) then
      if action = PARK then
        buffer.entry[k].keep := false;
        buffer.entry[k].content.empty := false;
        buffer.entry[k].content.value := v;
      elsif action = ERASE then
        buffer.entry[k].keep := false;
        buffer.entry[k].content.empty := true;
        undefine buffer.entry[k].content.value;
      end;
      return;
    end;
  end;
  placed := false;
  for k: Slot do
    if !placed & !buffer.used[k] then
      placed := true;
      buffer.used[k] := true;
      buffer.entry[k].set := s;
      buffer.entry[k].keep := action = KEEP;
      if action = PARK then
        buffer.entry[k].content.empty := false;
        buffer.entry[k].content.value := v;
      elsif action = ERASE then
        buffer.entry[k].content.empty := true;
        undefine buffer.entry[k].content.value;
      else
        undefine buffer.entry[k].content;
      end;
      for j: Slot do
        if j != k then
          buffer.older[j][k] := true;
          buffer.older[k][j] := false;
        end;
      end;
    end;
  end;
  assert placed "write buffer overflows";
end;


startstate "reset"
var
  first: Content;
begin
  lane := Idle();
  wait := 0;
  run := Idle();
  issue := Idle();
  relay := Idle();
  bank := Idle();
  undefine read_data;
  for k: Slot do
    buffer.used[k] := false;
    model.used[k] := false;
  end;
  undefine buffer.entry;
  undefine buffer.older;
  undefine model.set;
  undefine model.older;

  -- init sweep leaves every set empty
  first.empty := true;
  undefine first.value;
  for s: SetIndex do
    memory[s] := first;
    reference[s] := first;
  end;

  for s: Stage do
    granted[s] := Idle();
  end;
end;


-- One clock cycle, ending with the rising edge. The inputs of the cycle are
-- what the completing access writes, a sweeper visit offered to the
-- allocator, and a lane request that reaches the allocator queue.

procedure Cycle(action: Action; v: Value; visit: Request; arrive: Request);
var
  result: Content;
  written: Content;
  grant: Request;
  taken: boolean;
  fits: boolean;
begin
  -- check the read of the access in the bank register
  if bank.valid then
    result := Forward(bank.set, read_data);
    assert SameContent(result, reference[bank.set])
      "read misses the newest value of its set";
    if action = PARK then
      written.empty := false;
      written.value := v;
    elsif action = ERASE then
      written.empty := true;
      undefine written.value;
    else
      written := result;
    end;
    reference[bank.set] := written;
  end;

  -- allocate the bank, lane first
  taken := lane.valid & Room(lane);
  if taken then
    grant := lane;
  elsif visit.valid & !lane.valid & Empty() then
    grant := visit;
  else
    grant := Idle();
  end;

  -- check the stated rates
  if lane.valid & run.valid & SameSet(run.set, lane.set) then
    assert taken "run on one set is held back";
  end;
  if lane.valid & Busy() < DEPTH then
    assert taken "request is held back with room in the buffer";
  end;

  -- rising edge: the port reads if an address is due, and the oldest entry
  -- that the read leaves free drains
  BufferDrain(relay);
  if bank.valid then
    BufferLoad(bank.set, action, v);
  end;
  if relay.valid then
    read_data := memory[relay.set];
  else
    undefine read_data;
  end;

  -- rising edge: allocator model
  fits := true;
  ModelEdge(model, true, granted[1], granted[2], fits);
  assert fits "write in flight overflows the allocator model";
  granted[2] := granted[1];
  granted[1] := granted[0];
  granted[0] := grant;

  -- rising edge: pipeline registers
  bank := relay;
  relay := issue;
  issue := grant;

  -- rising edge: lane queue
  if taken then
    run := lane;
    lane := Idle();
    wait := 0;
  else
    run := Idle();
    if lane.valid then
      wait := wait + 1;
    end;
  end;
  if arrive.valid then
    assert !lane.valid "lane request overwrites the queue head";
    lane := arrive;
  end;
end;

function Access(s: SetIndex): Request;
var
  q: Request;
begin
  q.valid := true;
  q.set := s;
  return q;
end;

-- A new lane request can follow one that leaves in the same cycle.
function Free(): boolean;
begin
  return !lane.valid | Room(lane);
end;

-- The written value matters only when an access parks a newcomer.
function Unused(): Value;
var
  v: Value;
begin
  for w: Value do
    v := w;
  end;
  return v;
end;

ruleset action: Action; v: Value do
  rule "clock"
    bank.valid & (action = PARK | v = Unused())
  ==>
  begin
    Cycle(action, v, Idle(), Idle());
  end;
end;

rule "clock, bank idle"
  !bank.valid
==>
begin
  Cycle(KEEP, Unused(), Idle(), Idle());
end;

ruleset action: Action; v: Value; set: SetIndex do
  rule "clock with visit"
    bank.valid & (action = PARK | v = Unused()) & !lane.valid
  ==>
  begin
    Cycle(action, v, Access(set), Idle());
  end;
end;

ruleset set: SetIndex do
  rule "clock with visit, bank idle"
    !bank.valid & !lane.valid
  ==>
  begin
    Cycle(KEEP, Unused(), Access(set), Idle());
  end;
end;

ruleset action: Action; v: Value; set: SetIndex do
  rule "clock with lane request"
    bank.valid & (action = PARK | v = Unused()) & Free()
  ==>
  begin
    Cycle(action, v, Idle(), Access(set));
  end;
end;

ruleset set: SetIndex do
  rule "clock with lane request, bank idle"
    !bank.valid & Free()
  ==>
  begin
    Cycle(KEEP, Unused(), Idle(), Access(set));
  end;
end;

ruleset action: Action; v: Value; visited: SetIndex; arrived: SetIndex do
  rule "clock with visit and lane request"
    bank.valid & (action = PARK | v = Unused()) & !lane.valid
  ==>
  begin
    Cycle(action, v, Access(visited), Access(arrived));
  end;
end;

ruleset visited: SetIndex; arrived: SetIndex do
  rule "clock with visit and lane request, bank idle"
    !bank.valid & !lane.valid
  ==>
  begin
    Cycle(KEEP, Unused(), Access(visited), Access(arrived));
  end;
end;


invariant "lane request is granted within two cycles"
  wait <= MAX_WAIT;

invariant "allocator model equals the write buffer"
  forall k: Slot do
    model.used[k] = buffer.used[k]
    & (!buffer.used[k] | SameSet(model.set[k], buffer.entry[k].set))
  end
  & forall k: Slot do
      forall j: Slot do
        j = k | !buffer.used[k] | !buffer.used[j]
        | model.older[k][j] = buffer.older[k][j]
      end
    end;

invariant "buffered writes hold distinct sets"
  forall k: Slot do
    forall j: Slot do
      j <= k | !buffer.used[k] | !buffer.used[j]
      | !SameSet(buffer.entry[k].set, buffer.entry[j].set)
    end
  end;
