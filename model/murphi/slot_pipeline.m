-- Slot pipeline
--
-- Left out: lane arithmetic (sums modulo 3 stand in for segments, and child
-- c contributes c + 1), the group table and its commands, stage E and the
-- egress queue, the skid buffer and in_ready, the scanner's own reads and
-- its refusal count, stamps (an expire operation always finds its slot due),
-- and LANES = 4. The model has one group of two children and one bank of
-- two slots. The beat in A is the operation chosen for issue in a cycle, so
-- a beat that meets the hazard is one that cannot be chosen in that cycle.

const
  GROUPS: 1;
  CHILDREN: 2;
  SLOTS: 2;
  OPS: 1;
  SUMS: 3;

type
  GroupIndex: 0..GROUPS-1;
  ChildIndex: 0..CHILDREN-1;
  SlotIndex: scalarset(SLOTS);
  OpCode: 0..OPS-1;
  ChildSet: array [ChildIndex] of boolean;
  Sum: 0..SUMS-1;

-- slot protocol
type
  SlotState: enum { FREE, COLLECTING, WAITING, EXPIRED };
  Verdict: enum { ACCEPT, GROUP_DROP, CHILD_DROP, REPEAT_DROP, OP_DROP,
                  RELEASE_DROP, EXPIRED_DROP, MISMATCH_DROP };
  Send: enum { NO_SEND, SEND_UP, SEND_DOWN };

  GroupEntry: record
    valid: boolean;
    mask: ChildSet;
    root: boolean;
    op: OpCode;
  end;

  SlotEntry: record
    state: SlotState;
    op: OpCode;
    group: GroupIndex;
    root: boolean;
    arrived: ChildSet;
    mask: ChildSet;
  end;

  Outcome: record
    verdict: Verdict;
    write: boolean;
    load: boolean;
    send: Send;
    mask: ChildSet;
  end;

procedure FreeSlot(var entry: SlotEntry);
begin
  entry.state := FREE;
  undefine entry.op;
  undefine entry.group;
  undefine entry.root;
  undefine entry.arrived;
  undefine entry.mask;
end;

procedure StartOutcome(var outcome: Outcome);
begin
  outcome.verdict := ACCEPT;
  outcome.write := false;
  outcome.load := false;
  outcome.send := NO_SEND;
  undefine outcome.mask;
end;

procedure Contribute(var entry: SlotEntry; group_entry: GroupEntry;
                     group: GroupIndex; child: ChildIndex; op: OpCode;
                     var outcome: Outcome);
begin
  StartOutcome(outcome);

  -- classify
  if entry.state = EXPIRED then
    outcome.verdict := EXPIRED_DROP;
  elsif entry.state = FREE then
    if !group_entry.valid then
      outcome.verdict := GROUP_DROP;
    elsif !group_entry.mask[child] then
      outcome.verdict := CHILD_DROP;
    elsif op != group_entry.op then
      outcome.verdict := OP_DROP;
    else
      entry.state := COLLECTING;
      entry.op := op;
      entry.group := group;
      entry.root := group_entry.root;
      entry.mask := group_entry.mask;
      for c: ChildIndex do
        entry.arrived[c] := (c = child);
      end;
      outcome.load := true;
    endif;
  elsif group != entry.group then
    outcome.verdict := MISMATCH_DROP;
  elsif !entry.mask[child] then
    outcome.verdict := CHILD_DROP;
  elsif entry.arrived[child] then
    outcome.verdict := REPEAT_DROP;
  elsif op != entry.op then
    outcome.verdict := OP_DROP;
  else
    entry.arrived[child] := true;
  endif;

  -- complete in the same step
  if outcome.verdict = ACCEPT then
    outcome.write := true;
    if entry.arrived = entry.mask then
      outcome.mask := entry.mask;
      if entry.root then
        outcome.send := SEND_DOWN;
        FreeSlot(entry);
      else
        outcome.send := SEND_UP;
        entry.state := WAITING;
      endif;
    endif;
  endif;
end;

procedure Release(var entry: SlotEntry; group: GroupIndex;
                  var outcome: Outcome);
begin
  StartOutcome(outcome);
  if entry.state = EXPIRED then
    outcome.verdict := EXPIRED_DROP;
  elsif entry.state != WAITING then
    outcome.verdict := RELEASE_DROP;
  elsif group != entry.group then
    outcome.verdict := MISMATCH_DROP;
  else
    outcome.write := true;
    outcome.load := true;
    outcome.send := SEND_DOWN;
    outcome.mask := entry.mask;
    FreeSlot(entry);
  endif;
end;

procedure Expire(var entry: SlotEntry; var outcome: Outcome);
begin
  StartOutcome(outcome);
  if entry.state = COLLECTING | entry.state = WAITING then
    entry.state := EXPIRED;
    outcome.write := true;
  elsif entry.state = EXPIRED then
    FreeSlot(entry);
    outcome.write := true;
  endif;
end;
-- end of slot protocol

type
  Kind: enum { CONTRIBUTION, RELEASE_BEAT, EXPIRY };

  Stage: record
    full: boolean;
    kind: Kind;
    slot: SlotIndex;
    child: ChildIndex;
    data: Sum;
    entry: SlotEntry;
    stored: Sum;
    accept: boolean;
    load: boolean;
    send: Send;
    expected: Sum;
    result: Sum;
  end;

  SlotWrite: record
    full: boolean;
    slot: SlotIndex;
    entry: SlotEntry;
  end;

  SumWrite: record
    full: boolean;
    slot: SlotIndex;
    result: Sum;
  end;

var
  group: GroupEntry;

  -- macros
  slot_table: array [SlotIndex] of SlotEntry;
  accumulator: array [SlotIndex] of Sum;

  -- pipeline registers
  r: Stage;
  u: Stage;
  l2: Stage;
  l3: Stage;
  w: Stage;
  slot_pending: SlotWrite;
  slot_written: SlotWrite;
  sum_history: array [1..3] of SumWrite;

  -- sequential protocol
  reference_slot: array [SlotIndex] of SlotEntry;
  reference_sum: array [SlotIndex] of Sum;

procedure Empty(var stage: Stage);
begin
  undefine stage;
  stage.full := false;
end;

procedure EmptyWrite(var write: SlotWrite);
begin
  undefine write;
  write.full := false;
end;

procedure EmptySum(var write: SumWrite);
begin
  undefine write;
  write.full := false;
end;

function SameEntry(a: SlotEntry; b: SlotEntry): boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  if a.state = FREE then
    return true;
  endif;
  return a.op = b.op & a.group = b.group & a.root = b.root
         & a.arrived = b.arrived & a.mask = b.mask;
end;

-- Apply the protocol step of one operation to an entry
procedure Step(var entry: SlotEntry; op: Stage; var outcome: Outcome);
begin
  if op.kind = CONTRIBUTION then
    Contribute(entry, group, 0, op.child, 0, outcome);
  elsif op.kind = RELEASE_BEAT then
    Release(entry, 0, outcome);
  else
    Expire(entry, outcome);
  endif;
end;

procedure Clock(issue: Stage);
var
  outcome: Outcome;
  reference_outcome: Outcome;
  entry: SlotEntry;
  next_r: Stage;
  next_u: Stage;
  next_l2: Stage;
  next_l3: Stage;
  next_pending: SlotWrite;
  next_sum: SumWrite;
  source: Sum;
  depth: 0..3;
begin
  -- R: forward slot writes that the read did not see
  Empty(next_u);
  if r.full then
    if u.full & u.slot = r.slot then
      error "R needs the slot entry that U is still computing";
    endif;
    next_u := r;
    undefine next_u.stored;
    if !isundefined(accumulator[r.slot])
       & !(w.full & w.accept & w.slot = r.slot) then
      next_u.stored := accumulator[r.slot];
    endif;
    if slot_written.full & slot_written.slot = r.slot then
      cover "U takes the slot entry written at the read edge" true;
      next_u.entry := slot_written.entry;
    endif;
    if slot_pending.full & slot_pending.slot = r.slot then
      cover "U takes the slot entry waiting to be written" true;
      next_u.entry := slot_pending.entry;
    endif;
  endif;

  -- U: slot update, checked against the sequential protocol
  EmptyWrite(next_pending);
  Empty(next_l2);
  if u.full then
    assert SameEntry(u.entry, reference_slot[u.slot])
      "U sees a slot entry that differs from the sequential protocol";
    entry := u.entry;
    Step(entry, u, outcome);
    Step(reference_slot[u.slot], u, reference_outcome);
    if outcome.write then
      next_pending.full := true;
      next_pending.slot := u.slot;
      next_pending.entry := entry;
    endif;

    next_l2.full := true;
    next_l2.slot := u.slot;
    next_l2.accept := outcome.verdict = ACCEPT & u.kind != EXPIRY;
    if u.kind != EXPIRY then
      next_l2.data := u.data;
      if !isundefined(u.stored) then
        next_l2.stored := u.stored;
      endif;
      if sum_history[1].full & sum_history[1].slot = u.slot then
        cover "U takes the write at its read edge" true;
        next_l2.stored := sum_history[1].result;
      endif;
      if w.full & w.accept & w.slot = u.slot then
        cover "U takes the result register" true;
        next_l2.stored := w.result;
      endif;
      next_l2.load := outcome.load;
      next_l2.send := outcome.send;
    endif;
    if next_l2.accept then
      if outcome.load then
        reference_sum[u.slot] := u.data;
      else
        reference_sum[u.slot] := (reference_sum[u.slot] + u.data) % SUMS;
      endif;
      next_l2.expected := reference_sum[u.slot];
    endif;
    cover "a contribution is dropped" u.kind = CONTRIBUTION & !next_l2.accept;
    cover "a release is dropped" u.kind = RELEASE_BEAT & !next_l2.accept;
    cover "an expire operation frees a slot"
      u.kind = EXPIRY & outcome.write & entry.state = FREE;
  endif;

  -- L2: the stored sum joins, from R or forwarded
  -- A dropped beat still gets a sum, as in the lanes, but it is never
  -- written or forwarded.
  Empty(next_l3);
  if l2.full then
    next_l3 := l2;
    undefine next_l3.data;
    undefine next_l3.stored;
    undefine next_l3.load;
    if !isundefined(l2.data) then
      if l2.load then
        next_l3.result := l2.data;
      else
        if l2.accept & l3.full & l3.accept & l3.slot = l2.slot then
          error "L2 needs a sum that is still in L3";
        endif;
        undefine source;
        depth := 0;
        if !isundefined(l2.stored) then
          source := l2.stored;
        endif;
        if w.full & w.accept & w.slot = l2.slot then
          source := w.result;
          depth := 0;
        endif;
        cover "L2 takes the result register" l2.accept & w.full & w.accept & w.slot = l2.slot;
        if isundefined(source) then
          undefine next_l3.result;
        else
          next_l3.result := (source + l2.data) % SUMS;
        endif;
      endif;
    endif;
  endif;

  -- W: every accepted beat leaves or is stored with the sequential sum
  if w.full & w.accept then
    assert w.result = w.expected "a sum differs from the sequential sum";
    cover "a partial sum leaves" w.send = SEND_UP;
    cover "a result or a release leaves" w.send = SEND_DOWN;
  endif;

  -- A: read addresses go to the macros
  -- A read of the address written at the same edge is left undefined, so
  -- that any use of the old word fails.
  next_r := issue;
  if issue.full then
    next_r.entry := slot_table[issue.slot];
    if slot_pending.full & slot_pending.slot = issue.slot then
      undefine next_r.entry;
    endif;
  endif;

  -- edge: macro writes
  if slot_pending.full then
    slot_table[slot_pending.slot] := slot_pending.entry;
  endif;
  EmptySum(next_sum);
  if w.full & w.accept then
    accumulator[w.slot] := w.result;
    next_sum.full := true;
    next_sum.slot := w.slot;
    next_sum.result := w.result;
  endif;

  -- edge: registers
  sum_history[3] := sum_history[2];
  sum_history[2] := sum_history[1];
  sum_history[1] := next_sum;
  slot_written := slot_pending;
  slot_pending := next_pending;
  w := l3;
  l3 := next_l3;
  l2 := next_l2;
  u := next_u;
  r := next_r;
end;

ruleset root: boolean do
startstate "root group or not"
begin
  group.valid := true;
  for c: ChildIndex do
    group.mask[c] := true;
  end;
  group.root := root;
  group.op := 0;
  for s: SlotIndex do
    FreeSlot(slot_table[s]);
    FreeSlot(reference_slot[s]);
    undefine accumulator[s];
    undefine reference_sum[s];
  end;
  Empty(r);
  Empty(u);
  Empty(l2);
  Empty(l3);
  Empty(w);
  EmptyWrite(slot_pending);
  EmptyWrite(slot_written);
  for k: 1..3 do
    EmptySum(sum_history[k]);
  end;
end;
end;

rule "A issues nothing"
  true
==>
var
  issue: Stage;
begin
  Empty(issue);
  Clock(issue);
end;

-- An operation whose slot matches the one in R waits a cycle
ruleset s: SlotIndex do
  rule "A issues a release"
    !r.full | r.slot != s
  ==>
  var
    issue: Stage;
  begin
    Empty(issue);
    issue.full := true;
    issue.kind := RELEASE_BEAT;
    issue.slot := s;
    issue.data := 0;
    Clock(issue);
  end;

  rule "A issues an expire operation"
    !r.full | r.slot != s
  ==>
  var
    issue: Stage;
  begin
    Empty(issue);
    issue.full := true;
    issue.kind := EXPIRY;
    issue.slot := s;
    Clock(issue);
  end;
end;

ruleset s: SlotIndex; c: ChildIndex do
  rule "A issues a contribution"
    !r.full | r.slot != s
  ==>
  var
    issue: Stage;
  begin
    Empty(issue);
    issue.full := true;
    issue.kind := CONTRIBUTION;
    issue.slot := s;
    issue.child := c;
    issue.data := c + 1;
    Clock(issue);
  end;
end;
