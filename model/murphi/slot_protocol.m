-- Slot protocol
--
-- Left out: segment data (a set of contributors stands in for it), the
-- parent port, op 7, counters and interrupts, stamps and the TIMEOUT value
-- (taken as nonzero, so an open slot may expire at any time), reset and
-- sweep, and the pipeline, so every beat is handled in one step.
-- Assumed: the fabric never duplicates a beat, software changes the mask of
-- a group only while no instance of that group runs, and endpoints give up
-- on an instance only once all its beats and its release have arrived or
-- been lost and the block has freed the slot it opened.

const
  GROUPS: 2;
  CHILDREN: 2;
  SLOTS: 2;
  OPS: 2;

type
  GroupIndex: 0..GROUPS-1;
  ChildIndex: 0..CHILDREN-1;
  SlotIndex: scalarset(SLOTS);
  OpCode: 0..OPS-1;
  Epoch: 0..1;
  ChildSet: array [ChildIndex] of boolean;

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
  Instance: record
    live: boolean;
    epoch: Epoch;
    slot: SlotIndex;
    op: OpCode;
    children: ChildSet;
    sent: ChildSet;
    answered: boolean;
  end;

  Message: record
    flying: boolean;
    slot: SlotIndex;
    epoch: Epoch;
    op: OpCode;
  end;

  Owner: record
    group: GroupIndex;
    epoch: Epoch;
  end;

var
  group: array [GroupIndex] of GroupEntry;
  slot: array [SlotIndex] of SlotEntry;
  instance: array [GroupIndex] of Instance;
  beat: array [GroupIndex] of array [ChildIndex] of Message;
  release: array [GroupIndex] of Message;

  -- ghost state of each open slot
  owner: array [SlotIndex] of Owner;
  contributors: array [SlotIndex] of ChildSet;

procedure Land(var message: Message);
begin
  message.flying := false;
  undefine message.slot;
  undefine message.epoch;
  undefine message.op;
end;

function Holds(s: SlotIndex; g: GroupIndex; e: Epoch): boolean;
begin
  return slot[s].state != FREE & owner[s].group = g & owner[s].epoch = e;
end;

function Leftover(g: GroupIndex): boolean;
begin
  if release[g].flying then
    return true;
  endif;
  for c: ChildIndex do
    if beat[g][c].flying then
      return true;
    endif;
  end;
  for s: SlotIndex do
    if Holds(s, g, instance[g].epoch) then
      return true;
    endif;
  end;
  return false;
end;

procedure EndInstance(g: GroupIndex);
begin
  instance[g].live := false;
  undefine instance[g].slot;
  undefine instance[g].op;
  undefine instance[g].children;
  undefine instance[g].sent;
  undefine instance[g].answered;
end;

procedure Forget(s: SlotIndex);
begin
  if slot[s].state = FREE then
    undefine owner[s];
    undefine contributors[s];
  endif;
end;

-- Check a partial or a result against the instance that the slot belongs to
procedure CheckSum(g: GroupIndex; s: SlotIndex; mask: ChildSet);
begin
  assert contributors[s] = mask "a sum leaves without exactly its expected children";
  assert contributors[s] = instance[g].children "a sum does not match the children of its instance";
end;

procedure PartialUp(g: GroupIndex; s: SlotIndex; mask: ChildSet);
begin
  if !instance[g].live | instance[g].epoch != owner[s].epoch | instance[g].answered then
    error "the parent got a partial that it does not expect";
  endif;
  CheckSum(g, s, mask);
  assert !release[g].flying "a second release would be owed";
  instance[g].answered := true;
  release[g].flying := true;
  release[g].slot := s;
  release[g].epoch := owner[s].epoch;
  release[g].op := instance[g].op;
end;

procedure ResultDown(g: GroupIndex; e: Epoch);
begin
  if !instance[g].live | instance[g].epoch != e then
    error "the children got a result that they do not expect";
  endif;
  EndInstance(g);
  assert !Leftover(g) "a finished instance leaves a beat, a release or a slot behind";
end;

ruleset second_root: boolean do
startstate "second group root or not"
begin
  for g: GroupIndex do
    group[g].valid := true;
    for c: ChildIndex do
      group[g].mask[c] := true;
    end;
    group[g].root := (g = 1 & second_root);
    group[g].op := g;
    instance[g].live := false;
    instance[g].epoch := 0;
    EndInstance(g);
    for c: ChildIndex do
      Land(beat[g][c]);
    end;
    Land(release[g]);
  end;
  for s: SlotIndex do
    FreeSlot(slot[s]);
    Forget(s);
  end;
end;
end;

-- Endpoints

ruleset g: GroupIndex; s: SlotIndex do
  rule "start an instance"
    !instance[g].live & group[g].valid
  ==>
  begin
    instance[g].live := true;
    instance[g].epoch := 1 - instance[g].epoch;
    instance[g].slot := s;
    instance[g].op := group[g].op;
    instance[g].children := group[g].mask;
    for c: ChildIndex do
      instance[g].sent[c] := false;
    end;
    instance[g].answered := false;
  end;
end;

ruleset g: GroupIndex; c: ChildIndex do
  rule "child sends its beat"
    instance[g].live & instance[g].children[c] & !instance[g].sent[c]
  ==>
  begin
    instance[g].sent[c] := true;
    beat[g][c].flying := true;
    beat[g][c].slot := instance[g].slot;
    beat[g][c].epoch := instance[g].epoch;
    beat[g][c].op := instance[g].op;
  end;

  rule "fabric loses a beat"
    beat[g][c].flying
  ==>
  begin
    Land(beat[g][c]);
  end;
end;

ruleset g: GroupIndex do
  rule "fabric loses a release"
    release[g].flying
  ==>
  begin
    Land(release[g]);
  end;

  rule "endpoints give up"
    instance[g].live & !Leftover(g)
  ==>
  begin
    EndInstance(g);
  end;
end;

-- Block

ruleset g: GroupIndex; c: ChildIndex do
  rule "block takes a contribution"
    beat[g][c].flying
  ==>
  var
    outcome: Outcome;
    s: SlotIndex;
    e: Epoch;
  begin
    s := beat[g][c].slot;
    e := beat[g][c].epoch;
    Contribute(slot[s], group[g], g, c, beat[g][c].op, outcome);
    Land(beat[g][c]);
    cover "contribution dropped, class GROUP" outcome.verdict = GROUP_DROP;
    cover "contribution dropped, class OP" outcome.verdict = OP_DROP;
    cover "contribution dropped, class EXPIRED" outcome.verdict = EXPIRED_DROP;
    cover "contribution dropped, class MISMATCH" outcome.verdict = MISMATCH_DROP;

    -- track the contributors
    if outcome.verdict = ACCEPT then
      if outcome.load then
        owner[s].group := g;
        owner[s].epoch := e;
        for k: ChildIndex do
          contributors[s][k] := false;
        end;
      else
        assert owner[s].group = g & owner[s].epoch = e
          "a beat of another instance was combined into a slot";
        assert !contributors[s][c] "a contribution was combined twice";
      endif;
      contributors[s][c] := true;
    endif;

    -- send
    if outcome.send = SEND_UP then
      PartialUp(g, s, outcome.mask);
    elsif outcome.send = SEND_DOWN then
      cover "root result sent down" true;
      CheckSum(g, s, outcome.mask);
      ResultDown(g, e);
    endif;
    Forget(s);
  end;
end;

ruleset g: GroupIndex do
  rule "block takes a release"
    release[g].flying
  ==>
  var
    outcome: Outcome;
    s: SlotIndex;
    e: Epoch;
  begin
    s := release[g].slot;
    e := release[g].epoch;
    Release(slot[s], g, outcome);
    Land(release[g]);
    cover "release dropped, class RELEASE" outcome.verdict = RELEASE_DROP;
    cover "release dropped, class EXPIRED" outcome.verdict = EXPIRED_DROP;
    cover "release dropped, class MISMATCH" outcome.verdict = MISMATCH_DROP;
    if outcome.verdict = ACCEPT then
      assert owner[s].group = g & owner[s].epoch = e
        "a release freed a slot of another instance";
      if instance[g].live & !instance[g].answered then
        error "the children got a result before the partial went up";
      endif;
      cover "release sent down" true;
      ResultDown(g, e);
    endif;
    Forget(s);
  end;
end;

ruleset s: SlotIndex do
  rule "scanner expires a slot"
    slot[s].state = COLLECTING | slot[s].state = WAITING
  ==>
  var
    outcome: Outcome;
  begin
    Expire(slot[s], outcome);
  end;

  rule "scanner frees an expired slot"
    slot[s].state = EXPIRED
  ==>
  var
    outcome: Outcome;
  begin
    Expire(slot[s], outcome);
    Forget(s);
  end;
end;

-- Software

-- Only group 0 is rewritten, which keeps the state count small.
ruleset valid: boolean; first: boolean; second: boolean; root: boolean;
        op: OpCode do
  alias g: 0 do
  rule "software rewrites a group entry"
    (first | second)
    & (valid != group[g].valid | first != group[g].mask[0]
       | second != group[g].mask[1] | root != group[g].root
       | op != group[g].op)
    & (!instance[g].live
       | (first = group[g].mask[0] & second = group[g].mask[1]))
  ==>
  begin
    cover "a group entry is rewritten while a slot of it is open"
      exists s: SlotIndex do slot[s].state != FREE & slot[s].group = g end;
    group[g].valid := valid;
    group[g].mask[0] := first;
    group[g].mask[1] := second;
    group[g].root := root;
    group[g].op := op;
  end;
  end;
end;

-- Properties

invariant "an open slot has arrivals only from its mask"
  forall s: SlotIndex do
    slot[s].state = COLLECTING
    -> forall c: ChildIndex do slot[s].arrived[c] -> slot[s].mask[c] end
  end;

invariant "a waiting slot has every child of its mask"
  forall s: SlotIndex do
    slot[s].state = WAITING -> slot[s].arrived = slot[s].mask
  end;

liveness "every slot drains and every instance ends"
  forall s: SlotIndex do slot[s].state = FREE end
  & forall g: GroupIndex do !instance[g].live end;
