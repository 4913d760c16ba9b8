-- Minette-DUP group pipeline

const
  OP_COUNT: 4;
  RESULT_DEPTH: 2;
  MARK_DEPTH: 3;
  SET_COUNT: 2;

  -- Each constant below keeps one rule of the pipeline. Set one to false
  -- to check the simpler design without it and get its counterexample.

  -- A close on the spot judges the occupant from the forwarded entry. Without
  -- it the close reads the macro alone, so a counted registration that still
  -- waits in the result buffer is missed and the pair is marked.
  FORWARD_TO_CLOSE: true;

  -- An operation that issued in the cycle of a close on the spot is held
  -- until the closed pair is back in the buffer as a spill. Without the
  -- hold its result takes the entry that the spill needs.
  HOLD_BEHIND_CLOSE: true;

  -- The closed pair is read again only once a single result is left in the
  -- buffer. Read at once, it reads the set of a spill at the head, and its
  -- capture finds no free entry.
  READ_AGAIN_AFTER_DRAIN: true;

type
  OpId: 0..OP_COUNT - 1;
  OpCount: 0..OP_COUNT;
  SetIndex: 0..SET_COUNT - 1;
  Slot: 0..RESULT_DEPTH - 1;
  Fill: 0..RESULT_DEPTH;
  MarkFill: 0..MARK_DEPTH;
  Score: 0..1;
  Signature: 0..1;
  FormIndex: 0..19;

  -- Keys: epoch 0 of set 0 (position 0), epoch 0 of set 1 (position 1) and
  -- epoch 1 of set 0 (position 3). With W = 1, an operation is late when its
  -- sort position is 2 or more, past the window of position 0 and not past
  -- the others. Epoch 1 takes the anchor bits of the real key 1,024 higher.
  Epoch: 0..1;

  OpKind: enum { REG, FRAG, PAIR };

  Operation: record
    id: OpId;
    kind: OpKind;
    count: boolean;
    set: SetIndex;
    epoch: Epoch;
    late: boolean;
    score: Score;
    signature: Signature;
  end;

  GroupKind: enum { NO_GROUP, PRESENCE, FRAG_GROUP, PAIR_GROUP };

  -- The library is left out: one library at two positions of a set meets
  -- the refusal in the same way. A PRESENCE entry keeps no winner.
  Entry: record
    kind: GroupKind;
    epoch: Epoch;
    winner: OpId;
    score: Score;
    signature: Signature;
    count: OpCount;
  end;

  Decide: record
    valid: boolean;
    close: boolean;
    set: SetIndex;
    kind: GroupKind;
    op: Operation;
    occupied: boolean;
    fresh: boolean;
  end;

  ReadData: record
    valid: boolean;
    entry: Entry;
  end;

  Reason: enum { REFUSED, SIGNATURE, UNPAIRED };

  Result: record
    spill: boolean;
    reason: Reason;
    set: SetIndex;
    entry: Entry;
  end;

  Buffer: record
    head: Slot;
    used: array [Slot] of boolean;
    data: array [Slot] of Result;
  end;

  ListEntry: record
    valid: boolean;
    kind: GroupKind;
    epoch: Epoch;
  end;

  ListWrite: record
    valid: boolean;
    set: SetIndex;
    entry: ListEntry;
  end;

  ListRead: record
    valid: boolean;
    set: SetIndex;
    kill: boolean;
    entry: ListEntry;
  end;

  Candidate: record
    valid: boolean;
    set: SetIndex;
    kind: GroupKind;
  end;

  -- A pair's outcome covers both its records, as its mark event does. LEFT
  -- replaces an outcome once the pipeline and the sequential model agree on
  -- it, so that the history of records that have left does not multiply
  -- the states.
  Outcome: enum { NONE, KEPT, KEPT_PAIR, DUPLICATE, DUPLICATE_PAIR,
                  NOTICE, FRAGMENT_REFUSED, PAIR_REFUSED, PAIR_SIGNATURE,
                  PAIR_UNPAIRED, LEFT };

var
  -- operation queue head and stream
  head: Operation;
  head_valid: boolean;
  generated: OpCount;
  stream_late: boolean;
  retired_late: boolean;
  threshold_late: boolean;
  close_all: boolean;

  -- pipeline
  decide: Decide;
  hit: array [Slot] of boolean;
  forward: boolean;
  read_data: ReadData;
  lone_pending: boolean;
  lone_capture: boolean;
  buffer: Buffer;
  mark_count: MarkFill;
  valid: array [SetIndex] of boolean;
  macro: array [SetIndex] of Entry;

  -- sweeper
  list: array [SetIndex] of ListEntry;
  list_write: ListWrite;
  list_read: ListRead;
  candidate: Candidate;

  -- sequential model, applied in step with the decide stage
  reference: array [SetIndex] of ReadData;
  closed_pair: ReadData;
  outcome: array [OpId] of Outcome;
  reference_outcome: array [OpId] of Outcome;
  done: boolean;


-- Keys and outcomes

function StaleTo(s: SetIndex; epoch: Epoch; late: boolean): boolean;
begin
  return s = 0 & epoch = 0 & late;
end;

function GroupOf(kind: OpKind): GroupKind;
begin
  switch kind
  case REG:  return PRESENCE;
  case FRAG: return FRAG_GROUP;
  else       return PAIR_GROUP;
  end;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  return a.kind = b.kind & a.epoch = b.epoch & a.count = b.count
         & (a.kind = PRESENCE
            | a.winner = b.winner & a.score = b.score & a.signature = b.signature);
end;

function Better(op: Operation; e: Entry): boolean;
begin
  return op.score > e.score | (op.score = e.score & op.id < e.winner);
end;

function MarkOutcome(duplicate: boolean; pair: boolean): Outcome;
begin
  if pair then
    if duplicate then return DUPLICATE_PAIR; else return KEPT_PAIR; end;
  end;
  if duplicate then return DUPLICATE; else return KEPT; end;
end;

-- The spill unit forms a NOTICE, a FRAGMENT or a PAIR word from the entry
-- kind and the reason.
function SpillOutcome(r: Result): Outcome;
begin
  if r.reason = REFUSED then
    switch r.entry.kind
    case PRESENCE:   return NOTICE;
    case FRAG_GROUP: return FRAGMENT_REFUSED;
    case PAIR_GROUP: return PAIR_REFUSED;
    else error "spill word without an entry kind";
    end;
  end;
  assert r.entry.kind = PAIR_GROUP "a spill of this reason holds no pair";
  if r.reason = SIGNATURE then
    return PAIR_SIGNATURE;
  end;
  return PAIR_UNPAIRED;
end;

procedure Leave(id: OpId; result: Outcome);
begin
  assert outcome[id] = NONE "a record leaves twice";
  outcome[id] := result;
end;


-- Sequential model

procedure ReferenceLeave(id: OpId; result: Outcome);
begin
  assert reference_outcome[id] = NONE "the sequential model decides a record twice";
  reference_outcome[id] := result;
end;

procedure ReferenceClose(s: SetIndex);
var
  e: Entry;
begin
  e := reference[s].entry;
  if e.kind = PAIR_GROUP then
    if e.count > 0 then
      ReferenceLeave(e.winner, PAIR_UNPAIRED);
    else
      ReferenceLeave(e.winner, KEPT_PAIR);
    end;
  elsif e.kind = FRAG_GROUP then
    ReferenceLeave(e.winner, KEPT);
  end;
  reference[s].valid := false;
  undefine reference[s].entry;
end;

procedure Open(var e: Entry; op: Operation);
begin
  e.kind := GroupOf(op.kind);
  e.epoch := op.epoch;
  e.count := 0;
  if op.kind = REG then
    undefine e.winner;
    undefine e.score;
    undefine e.signature;
    if op.count then
      e.count := 1;
    end;
  else
    e.winner := op.id;
    e.score := op.score;
    e.signature := op.signature;
  end;
end;

procedure TakeWinner(var e: Entry; op: Operation);
begin
  e.winner := op.id;
  e.score := op.score;
  e.signature := op.signature;
end;

-- The table of group operations, one operation at a time
procedure ReferenceApply(op: Operation);
var
  e: Entry;
begin
  if reference[op.set].valid
     & StaleTo(op.set, reference[op.set].entry.epoch, op.late) then
    ReferenceClose(op.set);
  end;

  if !reference[op.set].valid then
    Open(e, op);
    reference[op.set].valid := true;
    reference[op.set].entry := e;
    return;
  end;

  e := reference[op.set].entry;
  if e.epoch != op.epoch then
    switch op.kind
    case REG:  ReferenceLeave(op.id, NOTICE);
    case FRAG: ReferenceLeave(op.id, FRAGMENT_REFUSED);
    case PAIR: ReferenceLeave(op.id, PAIR_REFUSED);
    end;
    return;
  end;

  switch op.kind
  case REG:
    if op.count then
      e.count := e.count + 1;
    end;
    if e.kind = FRAG_GROUP then
      ReferenceLeave(e.winner, DUPLICATE);
      e.kind := PRESENCE;
      undefine e.winner;
      undefine e.score;
      undefine e.signature;
    end;

  case FRAG:
    if e.kind = FRAG_GROUP & Better(op, e) then
      ReferenceLeave(e.winner, DUPLICATE);
      TakeWinner(e, op);
    else
      ReferenceLeave(op.id, DUPLICATE);
    end;

  case PAIR:
    if e.kind = PAIR_GROUP & e.signature != op.signature then
      ReferenceLeave(op.id, PAIR_SIGNATURE);
      return;
    end;
    if op.count & e.count > 0 then
      e.count := e.count - 1;
    end;
    if e.kind = PAIR_GROUP then
      if Better(op, e) then
        ReferenceLeave(e.winner, DUPLICATE_PAIR);
        TakeWinner(e, op);
      else
        ReferenceLeave(op.id, DUPLICATE_PAIR);
      end;
    else
      if e.kind = FRAG_GROUP then
        ReferenceLeave(e.winner, DUPLICATE);
      end;
      e.kind := PAIR_GROUP;
      TakeWinner(e, op);
    end;
  end;
  reference[op.set].entry := e;
end;


-- Pipeline

-- The newest entry of a set: its valid bit, then the youngest buffered
-- write of the set, then the macro.
function View(s: SetIndex): ReadData;
var
  v: ReadData;
  k: Slot;
begin
  v.valid := valid[s];
  if !valid[s] then
    undefine v.entry;
    return v;
  end;
  v.entry := macro[s];
  for n: Slot do
    k := (buffer.head + n) % RESULT_DEPTH;
    if buffer.used[k] & !buffer.data[k].spill & buffer.data[k].set = s then
      v.entry := buffer.data[k].entry;
    end;
  end;
  return v;
end;

function SameView(s: SetIndex): boolean;
var
  v: ReadData;
begin
  v := View(s);
  return v.valid = reference[s].valid
         & (!v.valid | SameEntry(v.entry, reference[s].entry));
end;

function Count(): Fill;
var
  n: Fill;
begin
  n := 0;
  for k: Slot do
    if buffer.used[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- One clock cycle, ending with the rising edge. Its inputs are the ready
-- signals of the mark and spill ports and the set that the sweeper reads.
procedure Cycle(mark_ready: boolean; spill_ready: boolean; sweep_read: boolean;
                sweep_set: SetIndex);
var
  count: Fill;
  operating: boolean;
  sweep: boolean;
  full: boolean;
  hold: boolean;
  apply: boolean;
  lone_read: boolean;
  hold_read: boolean;
  cand_hit: boolean;
  cand_live: boolean;
  room: boolean;
  issue_op: boolean;
  issue_cand: boolean;
  issue: boolean;
  issue_set: SetIndex;
  issue_read: boolean;
  issue_occupied: boolean;
  group_read: boolean;
  write_waiting: boolean;
  drain: boolean;

  op: Operation;
  occupied: boolean;
  stored: Entry;
  stale: boolean;
  live: boolean;
  same_key: boolean;
  refuse: boolean;
  same_signature: boolean;
  new_better: boolean;
  lone: boolean;
  held: GroupKind;
  closing: boolean;
  closing_kind: GroupKind;
  lone_close: boolean;
  own_key: boolean;
  as_close: boolean;
  keep_stored: boolean;
  counted: boolean;
  is_reg: boolean;
  is_frag: boolean;
  is_pair: boolean;
  entry_write: boolean;
  entry_kind: GroupKind;
  emit_mark: boolean;
  emit_pair: boolean;
  emit_duplicate: boolean;
  emit_spill: boolean;
  emit_stored: boolean;
  own_mark: boolean;
  use_stored: boolean;
  count_next: OpCount;
  new_result: Result;
  sweep_close: boolean;
  list_change: boolean;

  merge: boolean;
  result_new: boolean;
  free: Slot;
  write_pop: boolean;
  spill_valid: boolean;
  spill_pop: boolean;
  load: array [Slot] of boolean;
  hit_next: array [Slot] of boolean;
  listed_close: boolean;
  cand_clear: boolean;
  cand_load: boolean;
  port_read: boolean;
  port_set: SetIndex;
  next_read: ReadData;
  next_decide: Decide;
  next_list_write: ListWrite;
  next_list_read: ListRead;
begin
  count := Count();

  -- decide stage control
  operating := decide.valid & !decide.close;
  sweep := decide.valid & decide.close;
  full := count = RESULT_DEPTH;
  if HOLD_BEHIND_CLOSE then
    hold := decide.valid & (lone_pending | lone_capture | full | !decide.fresh);
  else
    hold := decide.valid & (full | !decide.fresh);
  end;
  apply := operating & !hold;
  if READ_AGAIN_AFTER_DRAIN then
    lone_read := lone_pending & count <= RESULT_DEPTH - 1;
  else
    lone_read := lone_pending;
  end;
  hold_read := hold & decide.occupied & !lone_read & !full;

  -- issue
  cand_hit := candidate.valid & operating & decide.set = candidate.set;
  cand_live := candidate.valid & !cand_hit;
  room := count + (decide.valid ? 1 : 0) <= RESULT_DEPTH - 1
          & mark_count + (decide.valid ? 1 : 0) <= MARK_DEPTH - 1
          & !lone_pending & !lone_capture;
  issue_op := room & head_valid;
  issue_cand := room & cand_live & !head_valid;
  issue := issue_op | issue_cand;
  assert !(issue & hold) "an issue overwrites a held stage";
  if hold then
    issue_set := decide.set;
  elsif head_valid then
    issue_set := head.set;
  elsif candidate.valid then
    issue_set := candidate.set;
  else
    undefine issue_set;
  end;
  if issue_op then
    issue_read := valid[head.set] | (operating & decide.set = head.set);
  else
    issue_read := issue_cand & candidate.kind != PRESENCE;
  end;
  issue_occupied := !head_valid | (operating & decide.set = head.set)
                    | (valid[head.set] & !(sweep & decide.set = head.set));
  group_read := issue_read | hold_read | lone_read;

  -- drain
  write_waiting := buffer.used[buffer.head] & !buffer.data[buffer.head].spill;
  drain := !group_read & write_waiting & !(lone_pending & count = 1);

  -- forwarding and read data
  op := decide.op;
  occupied := decide.valid & decide.occupied;
  sweep_close := sweep & !hold & occupied;
  use_stored := lone_capture | (apply & occupied)
                | (sweep_close & decide.kind != PRESENCE);
  if lone_capture then
    assert read_data.valid "a closed pair is captured without its read";
    stored := read_data.entry;
  elsif use_stored then
    assert read_data.valid "a decided stage uses read data that is not current";
    if forward
       & (FORWARD_TO_CLOSE | sweep | !StaleTo(decide.set, read_data.entry.epoch, op.late)) then
      assert buffer.used[buffer.head] & !buffer.data[buffer.head].spill
        "forwarding from an empty head";
      stored := buffer.data[buffer.head].entry;
    else
      stored := read_data.entry;
    end;
    assert reference[decide.set].valid & SameEntry(stored, reference[decide.set].entry)
      "read misses the newest entry of its set";
  else
    undefine stored;
  end;

  -- judge the occupant
  is_reg := operating & op.kind = REG;
  is_frag := operating & op.kind = FRAG;
  is_pair := operating & op.kind = PAIR;
  if apply & occupied then
    stale := StaleTo(decide.set, stored.epoch, op.late);
    same_key := stored.epoch = op.epoch;
  else
    stale := false;
    same_key := false;
  end;
  live := apply & occupied & !stale;
  refuse := live & !same_key;
  if live & (stored.kind = FRAG_GROUP | stored.kind = PAIR_GROUP) then
    same_signature := stored.signature = op.signature;
    new_better := Better(op, stored);
  else
    same_signature := false;
    new_better := false;
  end;
  lone := use_stored & stored.count != 0;
  if live then
    held := stored.kind;
  else
    held := NO_GROUP;
  end;
  closing := sweep_close | (apply & stale);
  if decide.valid & decide.close then
    closing_kind := decide.kind;
  elsif closing then
    closing_kind := stored.kind;
  else
    closing_kind := NO_GROUP;
  end;
  lone_close := apply & stale & stored.kind = PAIR_GROUP & lone;
  assert !(apply & occupied & same_key & stale) "an operation finds its own key stale";

  own_key := apply & occupied & same_key;
  as_close := (decide.valid & decide.close) | lone_capture;
  keep_stored := as_close
                 | (own_key & stored.kind = PAIR_GROUP & !is_frag
                    & (is_reg | (same_signature & !new_better)));
  counted := apply & op.count & (is_reg | (own_key & lone));

  -- apply the operation
  entry_write := false;
  if operating then
    entry_kind := GroupOf(op.kind);
  else
    entry_kind := NO_GROUP;
  end;
  emit_mark := false;
  emit_pair := false;
  emit_duplicate := true;
  emit_spill := lone_capture;
  if closing & (closing_kind = FRAG_GROUP | closing_kind = PAIR_GROUP) then
    emit_mark := closing_kind = FRAG_GROUP | !lone;
    emit_pair := closing_kind = PAIR_GROUP;
    emit_duplicate := false;
    emit_spill := decide.close & closing_kind = PAIR_GROUP & lone;
  end;
  if refuse then
    emit_spill := true;
  elsif apply & is_reg then
    entry_write := held = NO_GROUP | held = FRAG_GROUP | counted;
    if held = FRAG_GROUP then
      emit_mark := true;
    end;
  elsif apply & is_frag then
    if held = NO_GROUP then
      entry_write := true;
    elsif held = FRAG_GROUP then
      entry_write := new_better;
      emit_mark := true;
    else
      emit_mark := true;
    end;
  elsif apply & is_pair then
    if held != PAIR_GROUP then
      entry_write := true;
      if held = FRAG_GROUP then
        emit_mark := true;
      end;
    elsif same_signature then
      entry_write := new_better | counted;
      emit_mark := true;
      emit_pair := true;
    else
      emit_spill := true;
    end;
  end;
  if keep_stored then
    entry_kind := PAIR_GROUP;
  end;

  -- mark the entry's winner unless the operation itself loses
  if emit_mark & !decide.close & !stale then
    own_mark := (is_frag & (stored.kind != FRAG_GROUP | !new_better))
                | (is_pair & stored.kind = PAIR_GROUP & !new_better);
  else
    own_mark := false;
  end;
  emit_stored := !own_mark;

  -- count of unpaired mates
  if !own_key then
    count_next := (is_reg & op.count) ? 1 : 0;
  elsif counted & is_reg then
    count_next := stored.count + 1;
  elsif counted & is_pair then
    count_next := stored.count - 1;
  else
    count_next := stored.count;
  end;

  -- build the result
  undefine new_result;
  if entry_write | emit_spill then
    new_result.spill := emit_spill;
    if as_close then
      new_result.reason := UNPAIRED;
    elsif refuse then
      new_result.reason := REFUSED;
    else
      new_result.reason := SIGNATURE;
    end;
    if lone_capture then
      new_result.set := buffer.data[buffer.head].set;
    else
      new_result.set := decide.set;
    end;
    new_result.entry.kind := entry_kind;
    new_result.entry.count := count_next;
    if as_close then
      new_result.entry.epoch := stored.epoch;
    else
      new_result.entry.epoch := op.epoch;
    end;
    if keep_stored then
      new_result.entry.winner := stored.winner;
      new_result.entry.score := stored.score;
      new_result.entry.signature := stored.signature;
    else
      new_result.entry.winner := op.id;
      new_result.entry.score := op.score;
      new_result.entry.signature := op.signature;
    end;
    if !emit_spill then
      undefine new_result.reason;
    end;
    if !emit_spill & entry_kind = PRESENCE then
      undefine new_result.entry.winner;
      undefine new_result.entry.score;
      undefine new_result.entry.signature;
    end;
  end;

  -- result buffer
  merge := entry_write & !lone_close;
  result_new := (entry_write & (!forward | lone_close)) | emit_spill;
  if buffer.used[buffer.head] then
    free := 1 - buffer.head;
  else
    free := buffer.head;
  end;
  write_pop := drain & !(merge & hit[buffer.head]);
  spill_valid := buffer.used[buffer.head] & buffer.data[buffer.head].spill;
  spill_pop := spill_valid & spill_ready;
  for k: Slot do
    load[k] := (merge & hit[k]) | (result_new & k = free);
  end;
  if result_new then
    assert !buffer.used[free] | (write_pop | spill_pop) & free = buffer.head
      "result buffer overflows";
  end;

  -- RTL assertions of the decide stage
  if decide.valid & !hold then
    assert count <= 1 & (forall k: Slot do !hit[k] | k = buffer.head end)
      "a decided stage finds more than one result";
  end;
  if decide.valid & decide.fresh then
    for k: Slot do
      assert hit[k] = (buffer.used[k] & !buffer.data[k].spill
                       & buffer.data[k].set = decide.set)
        "forwarding hits are not current";
    end;
  end;
  if lone_close then
    assert !lone_pending & !lone_capture "a close on the spot while another waits";
    assert result_new "the write of a close on the spot takes no entry";
  end;
  if lone_pending then
    assert count != 0 "a closed pair waits without its write";
  end;
  if lone_capture then
    assert count = 1 & !buffer.data[buffer.head].spill
      "a closed pair is captured beside another result";
  end;

  -- forwarding hits of the next stage, against the buffer as this edge
  -- leaves it
  for k: Slot do
    if lone_read | !(issue | hold) then
      hit_next[k] := false;
    elsif load[k] then
      hit_next[k] := entry_write & decide.set = issue_set;
    else
      hit_next[k] := buffer.used[k] & !buffer.data[k].spill
                     & !(write_pop & k = buffer.head)
                     & buffer.data[k].set = issue_set;
    end;
  end;

  -- sweeper judgment of the list read of the last cycle
  listed_close := list_read.valid & list_read.entry.valid
                  & (close_all | StaleTo(list_read.set, list_read.entry.epoch, threshold_late))
                  & !list_read.kill
                  & !(operating & decide.set = list_read.set)
                  & !(sweep & occupied & decide.set = list_read.set)
                  & !(issue_cand & candidate.set = list_read.set);
  if list_read.valid & !list_read.kill & list_read.entry.valid then
    assert valid[list_read.set] "a set listed as open is not valid";
  end;
  cand_clear := issue_cand | cand_hit;
  cand_load := listed_close & (!candidate.valid | cand_clear);

  -- outputs of the decide stage, checked against the sequential model
  if emit_mark then
    if emit_stored then
      Leave(stored.winner, MarkOutcome(emit_duplicate, emit_pair));
    else
      Leave(op.id, MarkOutcome(emit_duplicate, emit_pair));
    end;
  end;
  if sweep_close then
    assert reference[decide.set].valid
           & (close_all | StaleTo(decide.set, reference[decide.set].entry.epoch, retired_late))
      "the sweeper closes a group that is not stale";
    if decide.kind != PRESENCE then
      assert stored.kind = decide.kind "the list holds another kind than the entry";
    else
      assert reference[decide.set].entry.kind = PRESENCE
        "the list holds another kind than the entry";
    end;
    ReferenceClose(decide.set);
  end;
  if lone_close then
    closed_pair := reference[decide.set];
    cover "a close on the spot finds its pair's count in the result buffer"
      forward;
    cover "a close on the spot finds a spill at the head" count = 1
      & buffer.data[buffer.head].spill;
  end;
  if apply then
    ReferenceApply(op);
  end;
  if lone_capture then
    assert closed_pair.valid & SameEntry(stored, closed_pair.entry)
      "the pair read again is not the one that closed";
    undefine closed_pair;
    closed_pair.valid := false;
  end;
  if spill_pop then
    Leave(buffer.data[buffer.head].entry.winner, SpillOutcome(buffer.data[buffer.head]));
  end;

  -- covers of the paths around the buffer
  if sweep_close & decide.kind = PAIR_GROUP then
    cover "a sweeper close finds its pair's count in the result buffer"
      forward & lone;
  end;
  if merge then
    cover "a write merges into a buffered write" forward;
  end;
  cover "an operation is held while a closed pair is read again"
    decide.valid & lone_read;
  cover "an operation on the set of the closed pair is held while it is read again"
    decide.valid & lone_read & decide.set = buffer.data[buffer.head].set;
  cover "a held operation reads its set again" hold_read;

  -- macro port
  port_read := false;
  if lone_read then
    port_read := true;
    port_set := buffer.data[buffer.head].set;
  elsif group_read then
    port_read := true;
    port_set := issue_set;
  elsif drain then
    macro[buffer.data[buffer.head].set] := buffer.data[buffer.head].entry;
  end;
  if port_read then
    next_read.valid := true;
    next_read.entry := macro[port_set];
  else
    next_read.valid := false;
    undefine next_read.entry;
  end;

  -- decide stage registers
  next_decide := decide;
  next_decide.valid := issue | hold;
  next_decide.fresh := issue | (hold & !lone_read & (!decide.occupied | !full));
  if issue then
    next_decide.close := issue_cand;
    next_decide.set := issue_set;
    next_decide.occupied := issue_occupied;
    if issue_cand then
      next_decide.kind := candidate.kind;
      undefine next_decide.op;
    else
      undefine next_decide.kind;
      next_decide.op := head;
    end;
  end;
  if !next_decide.valid then
    undefine next_decide;
    next_decide.valid := false;
    next_decide.fresh := false;
  end;

  -- valid bits, from the decide stage alone
  if apply | closing then
    valid[decide.set] := operating;
  end;

  -- result buffer
  for k: Slot do
    if load[k] then
      buffer.data[k] := new_result;
    end;
  end;
  if write_pop | spill_pop then
    buffer.used[buffer.head] := false;
    undefine buffer.data[buffer.head];
  end;
  if result_new then
    buffer.used[free] := true;
  end;
  if write_pop | spill_pop then
    buffer.head := 1 - buffer.head;
  end;
  for k: Slot do
    if !buffer.used[k] then
      undefine buffer.data[k];
    end;
  end;

  -- mark queue
  if mark_ready & mark_count > 0 then
    mark_count := mark_count - 1;
  end;
  if emit_mark then
    assert mark_count < MARK_DEPTH "mark queue overflows";
    mark_count := mark_count + 1;
  end;

  -- closed pair read again
  lone_pending := lone_close | (lone_pending & !lone_read);
  lone_capture := lone_read;

  -- anchor list port: a waiting list write goes ahead of a read
  list_change := (entry_write & held != entry_kind) | sweep_close;
  next_list_read.valid := sweep_read & !list_write.valid;
  if list_write.valid then
    list[list_write.set] := list_write.entry;
  end;
  if next_list_read.valid then
    next_list_read.set := sweep_set;
    next_list_read.entry := list[sweep_set];
    next_list_read.kill := (operating | (sweep & occupied)) & decide.set = sweep_set;
  else
    undefine next_list_read;
    next_list_read.valid := false;
  end;
  next_list_write.valid := list_change;
  if list_change then
    next_list_write.set := decide.set;
    next_list_write.entry.valid := !decide.close;
    if decide.close then
      undefine next_list_write.entry.kind;
      undefine next_list_write.entry.epoch;
    else
      next_list_write.entry.kind := entry_kind;
      next_list_write.entry.epoch := op.epoch;
    end;
  else
    undefine next_list_write;
    next_list_write.valid := false;
  end;

  -- close register
  if cand_load then
    candidate.valid := true;
    candidate.set := list_read.set;
    candidate.kind := list_read.entry.kind;
  elsif cand_clear then
    undefine candidate;
    candidate.valid := false;
  end;

  -- registers of the cycle
  if issue_op then
    head_valid := false;
    undefine head;
  end;
  decide := next_decide;
  read_data := next_read;
  for k: Slot do
    hit[k] := hit_next[k] & decide.valid;
  end;
  forward := exists k: Slot do hit[k] end;
  list_write := next_list_write;
  list_read := next_list_read;
  threshold_late := retired_late;

  -- forget the outcomes that agree
  for i: OpId do
    if outcome[i] != NONE & outcome[i] = reference_outcome[i] then
      outcome[i] := LEFT;
      reference_outcome[i] := LEFT;
    end;
  end;
end;


startstate "after the init sweep"
begin
  undefine head;
  head_valid := false;
  generated := 0;
  stream_late := false;
  retired_late := false;
  threshold_late := false;
  close_all := false;

  undefine decide;
  decide.valid := false;
  decide.fresh := false;
  for k: Slot do
    hit[k] := false;
  end;
  forward := false;
  undefine read_data;
  read_data.valid := false;
  lone_pending := false;
  lone_capture := false;
  buffer.head := 0;
  for k: Slot do
    buffer.used[k] := false;
  end;
  undefine buffer.data;
  mark_count := 0;

  -- the init sweep writes zero to every entry
  for s: SetIndex do
    valid[s] := false;
    macro[s].kind := NO_GROUP;
    macro[s].epoch := 0;
    macro[s].winner := 0;
    macro[s].score := 0;
    macro[s].signature := 0;
    macro[s].count := 0;
    list[s].valid := false;
    undefine list[s].kind;
    undefine list[s].epoch;
    reference[s].valid := false;
    undefine reference[s].entry;
  end;
  undefine list_write;
  list_write.valid := false;
  undefine list_read;
  list_read.valid := false;
  undefine candidate;
  candidate.valid := false;

  undefine closed_pair;
  closed_pair.valid := false;
  for i: OpId do
    outcome[i] := NONE;
    reference_outcome[i] := NONE;
  end;
  done := false;
end;


-- Operations

-- Forms of operation: 10 at position 0, 5 at position 1 and 5 at position 3.
-- Every operation carries a sort position within W of its key, except a
-- pair operation, which may come early at position 3 where two templates
-- share a name hash. Sort positions never fall, and those at position 1
-- follow the stream. The choices are cut to what meets at position 0:
-- fragments score there alone, a better pair keeps the signature, and
-- pairs at the other keys take one or two forms.
function Form(f: FormIndex): Operation;
var
  op: Operation;
begin
  undefine op.id;
  op.count := false;
  op.score := 0;
  op.signature := 0;
  op.set := 0;
  op.epoch := 0;
  op.late := false;
  switch f
  case 0, 1:
    op.kind := REG;
    op.count := f = 1;
  case 2, 3:
    op.kind := FRAG;
    op.score := f - 2;
  case 4, 5, 6, 7, 8, 9:
    op.kind := PAIR;
    op.count := f % 2 = 1;
    if f >= 6 & f <= 7 then
      op.score := 1;
    elsif f >= 8 then
      op.signature := 1;
    end;
  case 10, 11:
    op.set := 1;
    op.kind := REG;
    op.count := f = 11;
  case 12:
    op.set := 1;
    op.kind := FRAG;
  case 13, 14:
    op.set := 1;
    op.kind := PAIR;
    op.signature := f - 13;
  case 15, 16:
    op.epoch := 1;
    op.late := true;
    op.kind := REG;
    op.count := f = 16;
  case 17:
    op.epoch := 1;
    op.late := true;
    op.kind := FRAG;
  case 18:
    op.epoch := 1;
    op.late := true;
    op.kind := PAIR;
  case 19:
    op.epoch := 1;
    op.kind := PAIR;
  end;
  if op.set = 1 then
    op.late := stream_late;
  end;
  return op;
end;

function Early(f: FormIndex): boolean;
var
  op: Operation;
begin
  op := Form(f);
  return !op.late;
end;

ruleset f: FormIndex do
  rule "operation reaches the queue head"
    !head_valid & !close_all & generated < OP_COUNT
    & !(stream_late & Early(f))
  ==>
  begin
    head := Form(f);
    head.id := generated;
    head_valid := true;
    generated := generated + 1;
    stream_late := stream_late | head.late;
  end;
end;

-- R covers an operation until it leaves the decide stage, and later ones
-- follow the stream.
rule "retired position passes the window of position 0"
  stream_late & !retired_late
  & !(head_valid & !head.late)
  & !(decide.valid & !decide.close & !decide.op.late)
==>
begin
  retired_late := true;
end;

-- The drain starts once no operation waits in the queue. The decide stage
-- may still hold one.
rule "end of shard"
  !head_valid & !close_all
==>
begin
  close_all := true;
end;


-- Clock

ruleset mark_ready: boolean; spill_ready: boolean do
  rule "clock"
    (!mark_ready | mark_count > 0)
    & (!spill_ready | buffer.used[buffer.head] & buffer.data[buffer.head].spill)
  ==>
  begin
    Cycle(mark_ready, spill_ready, false, 0);
  end;
end;

-- The sweeper reads one set a cycle. Reads of a set that is listed as
-- closed or is not stale change nothing and are left out.
ruleset mark_ready: boolean; spill_ready: boolean; s: SetIndex do
  rule "clock with list read"
    (!mark_ready | mark_count > 0)
    & (!spill_ready | buffer.used[buffer.head] & buffer.data[buffer.head].spill)
    & !list_write.valid & list[s].valid
    & (close_all | StaleTo(s, list[s].epoch, retired_late))
  ==>
  begin
    Cycle(mark_ready, spill_ready, true, s);
  end;
end;

rule "shard complete"
  close_all & !done & !decide.valid & !candidate.valid & !lone_pending
  & !lone_capture & mark_count = 0
  & (forall k: Slot do !buffer.used[k] end)
  & (forall s: SetIndex do !valid[s] end)
==>
begin
  done := true;
end;


-- Properties

invariant "every set's newest entry equals the sequential model's"
  forall s: SetIndex do
    SameView(s)
  end;

invariant "outcome matches the sequential model"
  forall i: OpId do
    outcome[i] = NONE | reference_outcome[i] = NONE
    | outcome[i] = reference_outcome[i]
  end;

invariant "a closed pair waits only while it is read again"
  closed_pair.valid = (lone_pending | lone_capture);

invariant "every record has left at the end, as the sequential model says"
  done ->
    forall i: OpId do
      i >= generated | outcome[i] = reference_outcome[i]
    end;

liveness "every state reaches the end of the shard"
  done;
