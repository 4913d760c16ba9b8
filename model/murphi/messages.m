-- Minette-DUP message model

const
  LANE_COUNT: 2;
  RECORD_COUNT: 4;
  BANK_COUNT: 2;
  GROUP_SET_COUNT: 2;
  WINDOW: 1;
  POSITION_MAX: 2;
  ROB_DEPTH: 3;
  PIPE_DEPTH: 2;
  OPERATION_DEPTH: 2;

  -- Each rule below closes a counterexample to the design as first
  -- written. Set one to false to get its trace back.
  ISSUE_IN_BANK_ORDER: true;
  RETIRED_AT_MOST_STREAM: true;
  DROP_CLOSE_FOR_PIPELINE_OP: true;

type
  Lane: scalarset(LANE_COUNT);
  RecordId: 0..RECORD_COUNT - 1;
  RecordCount: 0..RECORD_COUNT;
  Bank: scalarset(BANK_COUNT);
  Tag: scalarset(2);
  Library: 0..1;
  Position: 0..POSITION_MAX;
  GroupSet: 0..GROUP_SET_COUNT - 1;
  RobSlot: 0..ROB_DEPTH - 1;
  RobCount: 0..ROB_DEPTH;
  PipeSlot: 0..PIPE_DEPTH - 1;
  PipeCount: 0..PIPE_DEPTH;
  OperationSlot: 0..OPERATION_DEPTH - 1;
  OperationCount: 0..OPERATION_DEPTH;

  -- UNCHECKED stands for unmapped, secondary, supplementary and QC-fail
  -- records, whose sort position is never checked against the stream.
  Class: enum { PAIRED, FRAGMENT, UNCHECKED };

  Descriptor: record
    class: Class;
    sort: Position;
    position: Position;
    mate: Position;
    bank: Bank;
    tag: Tag;
    library: Library;
    long_span: boolean;
  end;

  -- INDEX is a hit whose index span is above 65,535, so the pair leaves
  -- as a spill word.
  Progress: enum { WAITING, ISSUED, IMMEDIATE, FRAGMENT_READY,
                   PARK, PARK_EVICT, HIT, INDEX, COLLISION };

  RobEntry: record
    id: RecordId;
    progress: Progress;
    occupant: RecordId;
  end;

  Rob: record
    count: RobCount;
    entry: array [RobSlot] of RobEntry;
  end;

  PendingEntry: record
    valid: boolean;
    tag: Tag;
    id: RecordId;
    mate: Position;
  end;

  Message: record
    visit: boolean;
    drain: boolean;
    lane: Lane;
    bank: Bank;
    id: RecordId;
  end;

  OperationKind: enum { REGISTER, FRAGMENT_OP, PAIR_OP };

  Operation: record
    kind: OperationKind;
    library: Library;
    position: Position;
    sort: Position;
    id: RecordId;
    second: RecordId;
    other: Position;
    count: boolean;
    -- The counting rule once more, apart from count, so that the count
    -- checks do not take the flag on trust.
    unpaired_mate: boolean;
  end;

  GroupKind: enum { PRESENCE, FRAGMENT_GROUP, PAIR_GROUP };

  GroupEntry: record
    kind: GroupKind;
    library: Library;
    anchor: Position;
    other: Position;
    winner: RecordId;
    second: RecordId;
    unpaired: RecordCount;
  end;

  Stage: record
    full: boolean;
    operation: Operation;
    valid: boolean;
    entry: GroupEntry;
  end;

  -- The list holds its own valid bit, and the sweeper reads nothing else
  ListEntry: record
    valid: boolean;
    anchor: Position;
  end;

  ListWrite: record
    pending: boolean;
    set: GroupSet;
    entry: ListEntry;
  end;

  ListRead: record
    busy: boolean;
    set: GroupSet;
  end;

  Candidate: record
    valid: boolean;
    set: GroupSet;
  end;

  -- UNPAIRED_MATE is a record that left apart from its mate (collision,
  -- eviction or index span), WINNER_SENT a winner that left in a PAIR word
  -- with reason UNPAIRED, and SPILLED any other spill.
  Outcome: enum { NONE, KEPT, DUPLICATE, SPILLED, UNPAIRED_MATE,
                  WINNER_SENT };

  -- What the records of one name hash have done, for the count checks.
  -- A template whose mates pair on chip can no longer leave unpaired, so
  -- only its phase is kept.
  Phase: enum { NO_RECORD, ONE_RECORD, TWO_RECORDS, PAIRED_ON_CHIP };

  Template: record
    phase: Phase;
    position: Position;
    mate: Position;
    left_unpaired: boolean;
    beside_kept: boolean;
  end;

  Claim: record
    counted: boolean;
    key: Position;
  end;

  Decode: record
    busy: boolean;
    lane: Lane;
    class: Class;
    sort: Position;
  end;

var
  -- input stream
  accepted: RecordCount;
  stream: Position;
  end_accepted: boolean;
  decode: Decode;
  descriptor: array [RecordId] of Descriptor;

  -- lanes and pending side
  rob: array [Lane] of Rob;
  retire_next: RecordCount;
  pipe: array [PipeSlot] of Message;
  pipe_count: PipeCount;
  parked: array [Bank] of PendingEntry;

  -- group side
  queue: array [OperationSlot] of Operation;
  queue_count: OperationCount;
  stage: Stage;
  group_valid: array [GroupSet] of boolean;
  group: array [GroupSet] of GroupEntry;
  list: array [GroupSet] of ListEntry;
  list_write: ListWrite;
  list_read: ListRead;
  candidate: Candidate;

  -- end of shard
  drain: boolean;
  drain_visited: array [Bank] of boolean;
  answer_sent: boolean;

  -- outcomes and sequential reference
  outcome: array [RecordId] of Outcome;
  notices: RecordCount;
  reference_parked: array [Bank] of PendingEntry;
  reference_valid: array [GroupSet] of boolean;
  reference_group: array [GroupSet] of GroupEntry;
  reference_outcome: array [RecordId] of Outcome;
  reference_notices: RecordCount;

  -- count checks
  template: array [Bank] of array [Tag] of Template;
  shared_hash: boolean;
  claim: array [RecordId] of Claim;


-- Helpers

function Smaller(a: Position; b: Position): Position;
begin
  if a < b then return a; else return b; end;
end;

function Larger(a: Position; b: Position): Position;
begin
  if a > b then return a; else return b; end;
end;

function SetOf(position: Position): GroupSet;
begin
  return position % GROUP_SET_COUNT;
end;

function FirstWaiting(l: Lane): RobCount;
begin
  for s: RobSlot do
    if s < rob[l].count & rob[l].entry[s].progress = WAITING then
      return s;
    end;
  end;
  return ROB_DEPTH;
end;

function FirstIssued(l: Lane): RobCount;
begin
  for s: RobSlot do
    if s < rob[l].count & rob[l].entry[s].progress = ISSUED then
      return s;
    end;
  end;
  return ROB_DEPTH;
end;

function OperationCountFor(p: Progress; d: Descriptor): 0..2;
begin
  switch p
  case IMMEDIATE:
    return 0;
  case HIT:
    if d.position < d.mate then return 2; else return 1; end;
  else
    return 1;
  end;
end;


-- Outcomes

procedure Emit(reference: boolean; id: RecordId; result: Outcome);
begin
  if reference then
    assert reference_outcome[id] = NONE "reference decides a record twice";
    reference_outcome[id] := result;
  else
    assert outcome[id] = NONE "record leaves twice";
    outcome[id] := result;
  end;
end;

procedure Notice(reference: boolean);
begin
  if reference then
    reference_notices := reference_notices + 1;
  else
    notices := notices + 1;
  end;
end;

-- Count check bookkeeping, which a shared name hash turns off
procedure ForgetTemplates();
begin
  for b: Bank do
    for t: Tag do
      template[b][t].phase := NO_RECORD;
      undefine template[b][t].position;
      undefine template[b][t].mate;
      template[b][t].left_unpaired := false;
      template[b][t].beside_kept := false;
    end;
  end;
  for r: RecordId do
    claim[r].counted := false;
    undefine claim[r].key;
  end;
end;

procedure LeftUnpaired(b: Bank; t: Tag);
begin
  if !shared_hash then
    template[b][t].left_unpaired := true;
  end;
end;

-- Note the templates whose signature a kept winner shares
procedure MarkBesideKept(anchor: Position; other: Position);
begin
  for b: Bank do
    for t: Tag do
      alias h: template[b][t] do
        if (h.phase = ONE_RECORD | h.phase = TWO_RECORDS)
           & Larger(h.position, h.mate) = anchor
           & Smaller(h.position, h.mate) = other then
          h.beside_kept := true;
        end;
      end;
    end;
  end;
end;

procedure Close(reference: boolean; entry: GroupEntry);
begin
  switch entry.kind
  case PAIR_GROUP:
    if entry.unpaired > 0 then
      if !reference & !shared_hash then
        cover "a winner goes to the host beside a template that left unpaired"
          exists b: Bank do
            exists t: Tag do
              template[b][t].left_unpaired
              & Larger(template[b][t].position, template[b][t].mate)
                = entry.anchor
              & Smaller(template[b][t].position, template[b][t].mate)
                = entry.other
            end
          end;
      end;
      Emit(reference, entry.winner, WINNER_SENT);
      Emit(reference, entry.second, WINNER_SENT);
    else
      Emit(reference, entry.winner, KEPT);
      Emit(reference, entry.second, KEPT);
      if !reference & !shared_hash then
        MarkBesideKept(entry.anchor, entry.other);
      end;
    end;
  case FRAGMENT_GROUP:
    Emit(reference, entry.winner, KEPT);
  case PRESENCE:
  end;

  -- forget the claims of the closed key
  if !reference then
    for r: RecordId do
      if claim[r].counted & claim[r].key = entry.anchor then
        claim[r].counted := false;
        undefine claim[r].key;
      end;
    end;
  end;
end;


-- Group operation at one set

procedure ApplyOperation(reference: boolean; var valid: boolean;
                         var entry: GroupEntry; op: Operation;
                         var rewritten: boolean);
var
  taken: boolean;
begin
  taken := true;
  rewritten := false;

  -- close a stale occupant on the spot
  if valid & entry.anchor + WINDOW < op.sort then
    if !reference then
      cover "an operation sends a winner to the host"
        entry.kind = PAIR_GROUP & entry.unpaired > 0;
    end;
    Close(reference, entry);
    valid := false;
    undefine entry;
  end;

  -- refuse another key
  if valid & (entry.library != op.library | entry.anchor != op.position) then
    taken := false;
    switch op.kind
    case REGISTER:
      Notice(reference);
    case FRAGMENT_OP:
      Emit(reference, op.id, SPILLED);
    case PAIR_OP:
      Emit(reference, op.id, SPILLED);
      Emit(reference, op.second, SPILLED);
    end;

  -- open an empty set
  elsif !valid then
    rewritten := true;
    valid := true;
    entry.library := op.library;
    entry.anchor := op.position;
    entry.unpaired := 0;
    switch op.kind
    case REGISTER:
      entry.kind := PRESENCE;
    case FRAGMENT_OP:
      entry.kind := FRAGMENT_GROUP;
      entry.winner := op.id;
    case PAIR_OP:
      entry.kind := PAIR_GROUP;
      entry.winner := op.id;
      entry.second := op.second;
      entry.other := op.other;
    end;

  -- update the same key
  else
    switch op.kind
    case REGISTER:
      if entry.kind = FRAGMENT_GROUP then
        Emit(reference, entry.winner, DUPLICATE);
        entry.kind := PRESENCE;
        undefine entry.winner;
      end;
    case FRAGMENT_OP:
      if entry.kind = FRAGMENT_GROUP & op.id < entry.winner then
        Emit(reference, entry.winner, DUPLICATE);
        entry.winner := op.id;
      else
        Emit(reference, op.id, DUPLICATE);
      end;
    case PAIR_OP:
      if entry.kind = PAIR_GROUP & entry.other != op.other then
        taken := false;
        if !reference then
          cover "a pair leaves for its signature" true;
        end;
        Emit(reference, op.id, SPILLED);
        Emit(reference, op.second, SPILLED);
      elsif entry.kind = PAIR_GROUP & op.id > entry.winner then
        if !reference then
          cover "a pair loses to the winner" true;
        end;
        Emit(reference, op.id, DUPLICATE);
        Emit(reference, op.second, DUPLICATE);
      else
        if entry.kind = FRAGMENT_GROUP then
          Emit(reference, entry.winner, DUPLICATE);
        elsif entry.kind = PAIR_GROUP then
          if !reference then
            cover "a pair replaces the winner" true;
          end;
          Emit(reference, entry.winner, DUPLICATE);
          Emit(reference, entry.second, DUPLICATE);
        end;
        entry.kind := PAIR_GROUP;
        entry.winner := op.id;
        entry.second := op.second;
        entry.other := op.other;
      end;
    end;
  end;

  -- count an unpaired mate or take one off
  if taken & op.count then
    if op.kind = REGISTER then
      entry.unpaired := entry.unpaired + 1;
    elsif entry.unpaired > 0 then
      entry.unpaired := entry.unpaired - 1;
    else
      assert shared_hash "a pair takes off a mate that no key counted";
      if !reference then
        cover "a pair takes off a mate at a count of zero" true;
      end;
    end;
  end;

  -- follow the mates that the key must count
  if taken & !reference & !shared_hash then
    if op.kind = REGISTER & op.unpaired_mate then
      claim[op.id].counted := true;
      claim[op.id].key := op.position;
    elsif op.kind = PAIR_OP & claim[op.id].counted
          & claim[op.id].key = op.position then
      claim[op.id].counted := false;
      undefine claim[op.id].key;
    end;
  end;
end;


-- Group operations of a finished record

procedure Operate(reference: boolean; op: Operation);
var
  rewritten: boolean;
begin
  if reference then
    ApplyOperation(true, reference_valid[SetOf(op.position)],
                   reference_group[SetOf(op.position)], op, rewritten);
  else
    assert queue_count < OPERATION_DEPTH "operation queue overflow";
    queue[queue_count] := op;
    queue_count := queue_count + 1;
  end;
end;

procedure Finish(reference: boolean; id: RecordId; d: Descriptor;
                 progress: Progress; occupant: RecordId);
var
  op: Operation;
begin
  if progress = IMMEDIATE then
    Emit(reference, id, KEPT);
    return;
  end;

  -- registration or fragment at the own end
  op.library := d.library;
  op.position := d.position;
  op.sort := d.sort;
  op.id := id;
  undefine op.second;
  undefine op.other;
  if progress = FRAGMENT_READY then
    op.kind := FRAGMENT_OP;
  else
    op.kind := REGISTER;
  end;

  -- count a mate that leaves or waits unpaired at its canonical end
  op.count := false;
  op.unpaired_mate := false;
  if d.class = PAIRED & progress != HIT then
    op.count := d.position >= d.mate;
    op.unpaired_mate := d.position >= d.mate
                        & (progress = PARK | progress = PARK_EVICT
                           | progress = COLLISION | progress = INDEX);
  end;

  switch progress
  case PARK_EVICT:
    Emit(reference, occupant, UNPAIRED_MATE);
  case COLLISION:
    Emit(reference, id, UNPAIRED_MATE);
  case INDEX:
    Emit(reference, occupant, UNPAIRED_MATE);
    Emit(reference, id, UNPAIRED_MATE);
  end;

  -- pair at the canonical end, which absorbs the registration there
  if progress = HIT then
    if d.position < d.mate then
      Operate(reference, op);
    end;
    op.kind := PAIR_OP;
    op.position := Larger(d.position, d.mate);
    op.other := Smaller(d.position, d.mate);
    op.id := occupant;
    op.second := id;
    op.count := d.mate >= d.position;
  end;
  Operate(reference, op);
end;


-- Pending bank request

function Judge(entry: PendingEntry; d: Descriptor): Progress;
begin
  if !entry.valid then
    return PARK;
  elsif entry.mate + WINDOW < d.sort then
    return PARK_EVICT;
  elsif entry.tag = d.tag then
    return HIT;
  else
    return COLLISION;
  end;
end;

procedure Request(var entry: PendingEntry; id: RecordId; d: Descriptor;
                  var progress: Progress; var occupant: RecordId);
begin
  progress := Judge(entry, d);
  switch progress
  case PARK, PARK_EVICT:
    if progress = PARK_EVICT then
      occupant := entry.id;
    else
      undefine occupant;
    end;
    entry.valid := true;
    entry.tag := d.tag;
    entry.id := id;
    entry.mate := d.mate;
  case HIT:
    if d.long_span then
      progress := INDEX;
    end;
    occupant := entry.id;
    entry.valid := false;
    undefine entry.tag;
    undefine entry.id;
    undefine entry.mate;
  case COLLISION:
    undefine occupant;
  end;
end;


-- Group work in flight

-- The lanes, the pending side and retirement wait while the group bank holds
-- an operation or the sweeper a list write, a list read or a close. This
-- saves states, and their events in those cycles are left out.
function GroupBusy(): boolean;
begin
  return list_write.pending | list_read.busy | candidate.valid | stage.full;
end;


-- Retired position

function RetiredNow(): Position;
var
  low: Position;
  busy: boolean;
begin
  low := POSITION_MAX;
  busy := false;
  for l: Lane do
    for s: RobSlot do
      if s < rob[l].count then
        busy := true;
        low := Smaller(low, descriptor[rob[l].entry[s].id].sort);
      end;
    end;
  end;
  for s: OperationSlot do
    if s < queue_count then
      busy := true;
      low := Smaller(low, queue[s].sort);
    end;
  end;
  if stage.full then
    busy := true;
    low := Smaller(low, stage.operation.sort);
  end;
  if !busy then
    return stream;
  elsif RETIRED_AT_MOST_STREAM then
    return Smaller(low, stream);
  else
    return low;
  end;
end;


-- Work still in flight that a sweeper must leave alone

function PendingNeeded(b: Bank; entry: PendingEntry): boolean;
begin
  for l: Lane do
    for s: RobSlot do
      if s < rob[l].count then
        alias e: rob[l].entry[s]; d: descriptor[rob[l].entry[s].id] do
          if (e.progress = WAITING | e.progress = ISSUED)
             & d.bank = b & d.tag = entry.tag
             & d.sort <= entry.mate + WINDOW then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function OperationNeeds(op: Operation; entry: GroupEntry): boolean;
begin
  return op.library = entry.library & op.position = entry.anchor
         & op.sort <= entry.anchor + WINDOW;
end;

function GroupNeeded(entry: GroupEntry): boolean;
begin
  for s: OperationSlot do
    if s < queue_count & OperationNeeds(queue[s], entry) then
      return true;
    end;
  end;
  if stage.full & OperationNeeds(stage.operation, entry) then
    return true;
  end;
  for l: Lane do
    for s: RobSlot do
      if s < rob[l].count then
        alias e: rob[l].entry[s]; d: descriptor[rob[l].entry[s].id] do
          if d.class != UNCHECKED & d.library = entry.library
             & d.sort <= entry.anchor + WINDOW
             & (d.position = entry.anchor
                | (e.progress = HIT & d.mate = entry.anchor)) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;


-- Places that answer for a record's outcome

function Owners(id: RecordId): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for l: Lane do
    for s: RobSlot do
      if s < rob[l].count then
        alias e: rob[l].entry[s] do
          if e.id = id & e.progress != PARK & e.progress != PARK_EVICT then
            n := n + 1;
          end;
          if (e.progress = PARK_EVICT | e.progress = HIT | e.progress = INDEX)
             & e.occupant = id then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for b: Bank do
    if parked[b].valid & parked[b].id = id then
      n := n + 1;
    end;
  end;
  for s: OperationSlot do
    if s < queue_count then
      alias op: queue[s] do
        if op.kind != REGISTER & op.id = id then n := n + 1; end;
        if op.kind = PAIR_OP & op.second = id then n := n + 1; end;
      end;
    end;
  end;
  if stage.full then
    alias op: stage.operation do
      if op.kind != REGISTER & op.id = id then n := n + 1; end;
      if op.kind = PAIR_OP & op.second = id then n := n + 1; end;
    end;
  end;
  for g: GroupSet do
    if group_valid[g] & group[g].kind != PRESENCE then
      if group[g].winner = id then n := n + 1; end;
      if group[g].kind = PAIR_GROUP & group[g].second = id then n := n + 1; end;
    end;
  end;
  return n;
end;


-- Mates that a key must count

function PairedOnChip(r: RecordId): boolean;
begin
  return exists g: GroupSet do
           group_valid[g] & group[g].kind = PAIR_GROUP
           & (group[g].winner = r | group[g].second = r)
         end;
end;

function ClaimsAt(key: Position): RecordCount;
var
  n: RecordCount;
begin
  n := 0;
  for r: RecordId do
    if claim[r].counted & claim[r].key = key then
      n := n + 1;
    end;
  end;
  return n;
end;


startstate "reset"
begin
  accepted := 0;
  stream := 0;
  end_accepted := false;
  decode.busy := false;
  undefine decode.lane;
  undefine decode.class;
  undefine decode.sort;
  undefine descriptor;
  for l: Lane do
    rob[l].count := 0;
    undefine rob[l].entry;
  end;
  retire_next := 0;
  undefine pipe;
  pipe_count := 0;
  for b: Bank do
    parked[b].valid := false;
    undefine parked[b].tag;
    undefine parked[b].id;
    undefine parked[b].mate;
    reference_parked[b] := parked[b];
    drain_visited[b] := false;
  end;
  undefine queue;
  queue_count := 0;
  stage.full := false;
  undefine stage.operation;
  undefine stage.valid;
  undefine stage.entry;
  for g: GroupSet do
    group_valid[g] := false;
    undefine group[g];
    list[g].valid := false;
    undefine list[g].anchor;
    reference_valid[g] := false;
    undefine reference_group[g];
  end;
  list_write.pending := false;
  undefine list_write.set;
  undefine list_write.entry;
  list_read.busy := false;
  undefine list_read.set;
  candidate.valid := false;
  undefine candidate.set;
  drain := false;
  answer_sent := false;
  for r: RecordId do
    outcome[r] := NONE;
    reference_outcome[r] := NONE;
  end;
  notices := 0;
  reference_notices := 0;
  shared_hash := false;
  ForgetTemplates();
end;


-- Accept a record

procedure Accept(l: Lane; d: Descriptor);
var
  id: RecordId;
  progress: Progress;
  occupant: RecordId;
begin
  id := accepted;
  descriptor[id] := d;
  if d.class != UNCHECKED then
    stream := d.sort;
  end;

  -- note the template, and whether a name hash is shared
  if d.class = PAIRED & !shared_hash then
    alias h: template[d.bank][d.tag] do
      if h.phase = NO_RECORD then
        h.phase := ONE_RECORD;
        h.position := d.position;
        h.mate := d.mate;
      elsif h.phase = ONE_RECORD & h.position = d.mate
            & h.mate = d.position then
        h.phase := TWO_RECORDS;
      else
        shared_hash := true;
        ForgetTemplates();
      end;
    end;
  end;

  -- classify at the lane
  alias e: rob[l].entry[rob[l].count] do
    e.id := id;
    undefine e.occupant;
    switch d.class
    case PAIRED:
      e.progress := WAITING;
    case FRAGMENT:
      e.progress := FRAGMENT_READY;
    case UNCHECKED:
      e.progress := IMMEDIATE;
    end;
  end;
  rob[l].count := rob[l].count + 1;
  accepted := accepted + 1;

  -- run the sequential reference
  undefine occupant;
  switch d.class
  case PAIRED:
    Request(reference_parked[d.bank], id, d, progress, occupant);
  case FRAGMENT:
    progress := FRAGMENT_READY;
  case UNCHECKED:
    progress := IMMEDIATE;
  end;
  Finish(true, id, d, progress, occupant);

  decode.busy := false;
  undefine decode.lane;
  undefine decode.class;
  undefine decode.sort;
end;

function CompletesPair(b: Bank; tag: Tag; sort: Position): boolean;
begin
  return reference_parked[b].valid & reference_parked[b].tag = tag
         & reference_parked[b].mate + WINDOW >= sort;
end;

-- The last record comes at the highest position once the others have
-- retired, as a fragment or as the mate of a parked record. It lets a key
-- close before the end of shard with a count above zero, and a second
-- pair meet a key, at a fraction of the states of a free fourth record.
ruleset l: Lane; class: Class; sort: Position do
  rule "accept record"
    !decode.busy & !GroupBusy() & accepted < RECORD_COUNT
    & (forall m: Lane do rob[m].count < ROB_DEPTH end)
    & (class = UNCHECKED | sort >= stream)
    & (accepted + 1 < RECORD_COUNT
       | sort = POSITION_MAX & retire_next = accepted
         & (class = FRAGMENT
            | class = PAIRED
              & exists b: Bank do
                  exists t: Tag do CompletesPair(b, t, sort) end
                end))
  ==>
  begin
    decode.busy := true;
    decode.lane := l;
    decode.class := class;
    decode.sort := sort;
  end;
end;

-- Every record is on the forward strand, so its 5' end lies at most W
-- behind its sort position. Ends ahead of the sort position still occur as
-- the mate end of a pair.
function Clipped(position: Position): boolean;
begin
  return position <= decode.sort & position + WINDOW >= decode.sort;
end;

-- The fields are chosen in a second step only to keep the number of rules
-- small. No other rule fires in between. A long index span is chosen only
-- for a record that completes a pair, because it changes nothing for the
-- others.
ruleset position: Position; mate: Position; b: Bank; tag: Tag;
        long_span: boolean do
  rule "decode paired record"
    decode.busy & decode.class = PAIRED & Clipped(position)
    & (long_span -> CompletesPair(b, tag, decode.sort))
    & (accepted + 1 < RECORD_COUNT
       | position = POSITION_MAX & CompletesPair(b, tag, decode.sort)
         & !long_span)
  ==>
  var
    d: Descriptor;
  begin
    d.class := PAIRED;
    d.sort := decode.sort;
    d.position := position;
    d.mate := mate;
    d.bank := b;
    d.tag := tag;
    d.library := 0;
    d.long_span := long_span;
    Accept(decode.lane, d);
  end;
end;

ruleset position: Position; library: Library do
  rule "decode fragment"
    decode.busy & decode.class = FRAGMENT & Clipped(position)
    & (accepted + 1 < RECORD_COUNT | position = POSITION_MAX & library = 0)
  ==>
  var
    d: Descriptor;
  begin
    undefine d;
    d.class := FRAGMENT;
    d.sort := decode.sort;
    d.position := position;
    d.library := library;
    Accept(decode.lane, d);
  end;
end;

rule "decode unchecked record"
  decode.busy & decode.class = UNCHECKED
==>
var
  d: Descriptor;
begin
  undefine d;
  d.class := UNCHECKED;
  d.sort := decode.sort;
  Accept(decode.lane, d);
end;

rule "accept end of shard"
  !decode.busy & accepted = RECORD_COUNT & !end_accepted
==>
begin
  end_accepted := true;
  for g: GroupSet do
    if reference_valid[g] then
      Close(true, reference_group[g]);
      reference_valid[g] := false;
      undefine reference_group[g];
    end;
  end;
  for b: Bank do
    if reference_parked[b].valid then
      Emit(true, reference_parked[b].id, UNPAIRED_MATE);
      reference_parked[b].valid := false;
      undefine reference_parked[b].tag;
      undefine reference_parked[b].id;
      undefine reference_parked[b].mate;
    end;
  end;
end;


-- Allocate a pending bank

function OlderWaiting(b: Bank; id: RecordId): boolean;
begin
  return exists m: Lane do
           exists s: RobSlot do
             s < rob[m].count & rob[m].entry[s].progress = WAITING
             & rob[m].entry[s].id < id
             & descriptor[rob[m].entry[s].id].bank = b
           end
         end;
end;

function Grantable(l: Lane): boolean;
var
  id: RecordId;
begin
  if FirstWaiting(l) = ROB_DEPTH | pipe_count = PIPE_DEPTH then
    return false;
  end;
  id := rob[l].entry[FirstWaiting(l)].id;

  -- grant the oldest record for the bank
  if ISSUE_IN_BANK_ORDER then
    return !OlderWaiting(descriptor[id].bank, id);
  end;
  return !exists m: Lane do
            FirstWaiting(m) < ROB_DEPTH
            & rob[m].entry[FirstWaiting(m)].id < id
            & descriptor[rob[m].entry[FirstWaiting(m)].id].bank
              = descriptor[id].bank
          end;
end;

ruleset l: Lane do
  rule "grant request"
    !decode.busy & !GroupBusy() & Grantable(l)
  ==>
  var
    slot: RobSlot;
    id: RecordId;
  begin
    slot := FirstWaiting(l);
    id := rob[l].entry[slot].id;
    rob[l].entry[slot].progress := ISSUED;
    pipe[pipe_count].visit := false;
    undefine pipe[pipe_count].drain;
    pipe[pipe_count].lane := l;
    pipe[pipe_count].bank := descriptor[id].bank;
    pipe[pipe_count].id := id;
    pipe_count := pipe_count + 1;
  end;
end;

ruleset b: Bank do
  rule "grant sweeper visit"
    !decode.busy & !GroupBusy() & pipe_count < PIPE_DEPTH
    & (drain -> !drain_visited[b])
    & (!drain -> parked[b].valid
       & parked[b].mate + WINDOW < RetiredNow()
       & !(exists s: PipeSlot do s < pipe_count & pipe[s].visit
           & pipe[s].bank = b end))
  ==>
  begin
    pipe[pipe_count].visit := true;
    pipe[pipe_count].drain := drain;
    undefine pipe[pipe_count].lane;
    pipe[pipe_count].bank := b;
    undefine pipe[pipe_count].id;
    pipe_count := pipe_count + 1;
    if drain then
      drain_visited[b] := true;
    end;
  end;
end;


-- Apply the oldest granted message at its bank and return the result

rule "bank access"
  !decode.busy & !GroupBusy() & pipe_count > 0
==>
var
  m: Message;
  slot: RobCount;
  progress: Progress;
  occupant: RecordId;
begin
  m := pipe[0];
  for s: PipeSlot do
    if s + 1 < pipe_count then
      pipe[s] := pipe[s + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  alias entry: parked[m.bank] do
    if m.visit then
      if entry.valid & (m.drain | entry.mate + WINDOW < RetiredNow()) then
        assert m.drain | !PendingNeeded(m.bank, entry)
          "sweeper evicts a mate that a request in flight still needs";
        Emit(false, entry.id, UNPAIRED_MATE);
        LeftUnpaired(m.bank, entry.tag);
        entry.valid := false;
        undefine entry.tag;
        undefine entry.id;
        undefine entry.mate;
      end;
    else
      assert !drain "request reaches a bank during the drain";
      assert !OlderWaiting(m.bank, m.id)
        "requests reach a bank out of record order";
      slot := FirstIssued(m.lane);
      if slot = ROB_DEPTH then
        error "result returns to a lane with no request issued";
      end;
      if rob[m.lane].entry[slot].id != m.id then
        error "result returns out of issue order";
      end;
      -- note how the template leaves
      switch Judge(entry, descriptor[m.id])
      case PARK_EVICT:
        LeftUnpaired(m.bank, entry.tag);
      case COLLISION:
        LeftUnpaired(m.bank, descriptor[m.id].tag);
      case HIT:
        if descriptor[m.id].long_span then
          LeftUnpaired(m.bank, entry.tag);
        elsif !shared_hash then
          alias h: template[m.bank][entry.tag] do
            h.phase := PAIRED_ON_CHIP;
            undefine h.position;
            undefine h.mate;
            h.left_unpaired := false;
            h.beside_kept := false;
          end;
        end;
      end;

      Request(entry, m.id, descriptor[m.id], progress, occupant);
      rob[m.lane].entry[slot].progress := progress;
      if progress = PARK_EVICT | progress = HIT | progress = INDEX then
        rob[m.lane].entry[slot].occupant := occupant;
      end;
    end;
  end;
end;

-- Retire in record order

ruleset l: Lane do
  rule "retire record"
    !decode.busy & !GroupBusy()
    & rob[l].count > 0 & rob[l].entry[0].id = retire_next
    & rob[l].entry[0].progress != WAITING & rob[l].entry[0].progress != ISSUED
    & queue_count + OperationCountFor(rob[l].entry[0].progress,
                                      descriptor[rob[l].entry[0].id])
      <= OPERATION_DEPTH
  ==>
  var
    e: RobEntry;
  begin
    e := rob[l].entry[0];
    Finish(false, e.id, descriptor[e.id], e.progress, e.occupant);
    undefine descriptor[e.id];
    for s: RobSlot do
      if s + 1 < rob[l].count then
        rob[l].entry[s] := rob[l].entry[s + 1];
      end;
    end;
    rob[l].count := rob[l].count - 1;
    undefine rob[l].entry[rob[l].count];
    retire_next := retire_next + 1;
  end;
end;


-- Group bank pipeline

rule "operation reads its set"
  !decode.busy & queue_count > 0 & !stage.full
==>
var
  g: GroupSet;
begin
  stage.full := true;
  stage.operation := queue[0];
  for s: OperationSlot do
    if s + 1 < queue_count then
      queue[s] := queue[s + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  g := SetOf(stage.operation.position);
  stage.valid := group_valid[g];
  if group_valid[g] then
    stage.entry := group[g];
  else
    undefine stage.entry;
  end;

  cover "an operation takes a set whose sweeper close waits for its list write"
    list_write.pending & list_write.set = g & !list_write.entry.valid;

  -- drop a sweeper read or close of this set
  if list_read.busy & list_read.set = g then
    list_read.busy := false;
    undefine list_read.set;
  end;
  if candidate.valid & candidate.set = g then
    candidate.valid := false;
    undefine candidate.set;
  end;
end;

-- The list write of the cycle before lands with the next decide at the
-- latest, so a decide waits for it.
rule "operation writes its set"
  !decode.busy & stage.full & !list_write.pending
==>
var
  g: GroupSet;
  valid: boolean;
  entry: GroupEntry;
  rewritten: boolean;
begin
  g := SetOf(stage.operation.position);
  valid := stage.valid;
  entry := stage.entry;
  ApplyOperation(false, valid, entry, stage.operation, rewritten);
  group_valid[g] := valid;
  group[g] := entry;
  stage.full := false;
  undefine stage.operation;
  undefine stage.valid;
  undefine stage.entry;

  -- write the list entry at an opening
  -- The design writes it at a change of kind as well. That write leaves the
  -- valid bit and the anchor as they are, and is left out here.
  if rewritten then
    list_write.pending := true;
    list_write.set := g;
    list_write.entry.valid := true;
    list_write.entry.anchor := entry.anchor;
  end;
end;


-- Group sweeper

rule "list write"
  !decode.busy & list_write.pending
==>
begin
  list[list_write.set] := list_write.entry;
  list_write.pending := false;
  undefine list_write.set;
  undefine list_write.entry;
end;

function ClosingAll(): boolean;
begin
  return drain & queue_count = 0 & !stage.full;
end;

-- A read that finds its set closed or not yet stale changes nothing, so
-- only the others are taken. The retired position never falls, and the
-- drain never ends, so a listed close stays stale until it is judged. A
-- read is killed while an operation on its set is in the pipeline, which
-- leaves it out here.
ruleset g: GroupSet do
  rule "sweeper reads anchor list"
    !decode.busy & !list_read.busy & !list_write.pending & list[g].valid
    & (ClosingAll() | list[g].anchor + WINDOW < RetiredNow())
    & !(DROP_CLOSE_FOR_PIPELINE_OP & stage.full
        & SetOf(stage.operation.position) = g)
  ==>
  begin
    list_read.busy := true;
    list_read.set := g;
  end;
end;

-- A close that finds the close register busy is read again later
rule "sweeper judges list entry"
  !decode.busy & list_read.busy
==>
begin
  if !candidate.valid then
    candidate.valid := true;
    candidate.set := list_read.set;
  end;
  list_read.busy := false;
  undefine list_read.set;
end;

rule "sweeper closes group"
  !decode.busy & candidate.valid & !list_write.pending
==>
begin
  alias g: candidate.set do
    assert group_valid[g] "sweeper closes a set that is not open";
    assert !GroupNeeded(group[g])
      "sweeper closes a group that an operation in flight still needs";
    if drain then
      cover "the drain sends a winner to the host"
        group[g].kind = PAIR_GROUP & group[g].unpaired > 0;
    else
      cover "the sweeper sends a winner to the host"
        group[g].kind = PAIR_GROUP & group[g].unpaired > 0;
    end;
    Close(false, group[g]);
    group_valid[g] := false;
    undefine group[g];

    -- write the list entry closed
    list_write.pending := true;
    list_write.set := g;
    list_write.entry.valid := false;
    undefine list_write.entry.anchor;

    -- kill a list read of this set
    if list_read.busy & list_read.set = g then
      cover "a sweeper close kills a list read of its set" true;
      list_read.busy := false;
      undefine list_read.set;
    end;
  end;
  candidate.valid := false;
  undefine candidate.set;
end;


-- End of shard

rule "start drain"
  !decode.busy & !GroupBusy() & end_accepted & !drain
  & retire_next = RECORD_COUNT
==>
begin
  drain := true;
end;

-- The sweeper closes every open set once no operation is left. The list
-- read is left out, because the sweeper never stops reading.
rule "send end of shard answer"
  drain & !answer_sent
  & (forall b: Bank do drain_visited[b] end)
  & pipe_count = 0
  & queue_count = 0 & !stage.full & !candidate.valid
  & (forall g: GroupSet do !group_valid[g] end)
==>
begin
  answer_sent := true;
end;

rule "shard complete"
  answer_sent
==>
begin
end;


-- Properties

invariant "every record has exactly one owner until it leaves"
  forall r: RecordId do
    r >= accepted
    | (outcome[r] = NONE & Owners(r) = 1)
    | (outcome[r] != NONE & Owners(r) = 0)
  end;

invariant "outcome matches the sequential reference"
  forall r: RecordId do
    outcome[r] = NONE | reference_outcome[r] = NONE
    | outcome[r] = reference_outcome[r]
  end;

invariant "retired position never passes the stream"
  RetiredNow() <= stream;

invariant "the anchor list agrees with the valid bits while no list write waits"
  list_write.pending
  | forall g: GroupSet do
      list[g].valid = group_valid[g]
      & (group_valid[g] -> list[g].anchor = group[g].anchor)
    end;

invariant "answer only after every record has left"
  answer_sent ->
    (forall r: RecordId do
       outcome[r] != NONE & outcome[r] = reference_outcome[r]
     end)
    & notices = reference_notices;

-- Count of unpaired mates

invariant "no winner is kept beside an unpaired template of its signature"
  shared_hash
  | forall b: Bank do
      forall t: Tag do
        !(template[b][t].left_unpaired & template[b][t].beside_kept
          & (template[b][t].phase = TWO_RECORDS
             | template[b][t].position >= template[b][t].mate))
      end
    end;

invariant "a key counts its canonical mates that are not paired on chip"
  shared_hash
  | forall g: GroupSet do
      !group_valid[g] | group[g].unpaired = ClaimsAt(group[g].anchor)
    end;

invariant "a counted mate is in flight or has left unpaired"
  shared_hash
  | forall r: RecordId do
      !claim[r].counted
      | !PairedOnChip(r)
        & (outcome[r] = NONE | outcome[r] = UNPAIRED_MATE
           | outcome[r] = SPILLED)
    end;

