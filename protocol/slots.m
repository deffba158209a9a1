-- ============================================================================
-- slots.m : slot pipeline, hit queue and credits per cycle
-- ============================================================================

-- The pipeline keeps four of its fifteen stages: stage 1 (issue and pointer
-- read), stage 2 (ray RAM bank read), stage 14 (outcome, credits, leaf and
-- done queues) and stage 15 (pointer write and slot state). Stages 3 to 13
-- only delay a pass, and a slot has at most one pass in flight. Every pass is
-- shortened alike, so the read at stage 1 still follows the write at stage 15
-- of the slot's previous pass by one cycle, and the pairs 1 and 2, and 14 and
-- 15, stay adjacent. Loads, leaves, hit returns and done words have free
-- latency, so no order between slots is lost.
--
-- The tree has three nodes. Node 0 is the root with a null skip, node 1 is a
-- leaf whose skip is node 2, and node 2 has an empty box and a null skip.
--
-- Left out: the node cache is reduced to a tag miss chosen at stage 14 with
-- one outstanding fill, ENABLE stays set and the main domain is never reset.
-- Rays arrive in the repeating tag order 0, 2, 4, 1, 0 and at most three are
-- resident or waiting at the port. Three slots of one bank are needed for a
-- load to wait behind both a bank read and a hit reissue, so there are six
-- slots.

const
  NumSlots     : 6;
  RaysPerRound : 5;
  MaxRays      : 3;
  QueueDepth   : 2;
  SkidDepth    : 2;
  NoSlot       : NumSlots;
  EndOfRay     : 3;
  MaxChoices   : 240;

  -- Each switch turns on one correction to the datasheet text. Setting one
  -- to false replays the counterexample that led to it.
  KeepNewFlagOnReplay  : true;
  TermReplayWritesNull : true;
  DoneTakenBeatsUpdate : true;
  ParityHoldsReissue   : true;

type
  SlotId     : 0..NumSlots-1;
  SlotChoice : 0..NumSlots;
  NodeId     : 0..2;
  GoalNode   : 0..EndOfRay;
  QueueCount : 0..QueueDepth;
  QueueSlot  : 0..QueueDepth-1;
  SkidCount  : 0..SkidDepth;
  SkidSlot   : 0..SkidDepth-1;
  WaitCycles : 0..3;
  RayNumber  : 0..RaysPerRound-1;

  SlotState : enum { Empty, Ready, InFlight, WaitHit, Retiring };

  Pass : record
    valid   : boolean;
    bubble  : boolean;
    slot    : SlotId;
    first   : boolean;
    node    : NodeId;
    reissue : boolean;
    term    : boolean;
  end;

  Update : record
    valid : boolean;
    slot  : SlotId;
    after : SlotState;
    node  : NodeId;
    first : boolean;
  end;

  HitWord : record
    slot : SlotId;
    term : boolean;
  end;

  HitRegister : record
    valid : boolean;
    slot  : SlotId;
    term  : boolean;
  end;

var
  state   : array [SlotId] of SlotState;
  first   : array [SlotId] of boolean;
  pointer : array [SlotId] of NodeId;
  last    : SlotId;

  stage2  : Pass;
  stage12 : Pass;
  stage13 : Update;

  skid       : array [SkidSlot] of SlotId;
  skid_count : SkidCount;
  next_ray   : RayNumber;

  leaves       : array [QueueSlot] of SlotId;
  leaf_count   : QueueCount;
  leaf_credits : QueueCount;
  triangle     : array [SlotId] of boolean;

  hit_register : HitRegister;
  hits         : array [QueueSlot] of HitWord;
  hit_count    : QueueCount;

  done         : array [QueueSlot] of SlotId;
  done_count   : QueueCount;
  done_credits : QueueCount;

  fill_out  : boolean;
  fill_held : boolean;

  goal      : array [SlotId] of GoalNode;
  leaf_out  : array [SlotId] of boolean;
  load_wait : WaitCycles;

  -- The number of input choices is a function of the other variables. It is
  -- kept as a variable so that the rule guard stays one compare.
  choices : 1..MaxChoices;

-- ============================================================================
-- Tree and rays
-- ============================================================================

function Skip(n : NodeId) : NodeId;
begin
  if n = 1 then
    return 2;
  else
    return 0;
  end;
end;

function IsLeaf(n : NodeId) : boolean;
begin
  return n = 1;
end;

function BoxCanHit(n : NodeId) : boolean;
begin
  return n != 2;
end;

function NextNode(n : NodeId; hit : boolean) : NodeId;
begin
  if hit & !IsLeaf(n) then
    return n + 1;
  else
    return Skip(n);
  end;
end;

function GoalOf(n : NodeId) : GoalNode;
begin
  if n = 0 then
    return EndOfRay;
  else
    return n;
  end;
end;

function TagOf(r : RayNumber) : SlotId;
begin
  switch r
    case 0 : return 0;
    case 1 : return 2;
    case 2 : return 4;
    case 3 : return 1;
    else     return 0;
  end;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

function VisitNode(p : Pass) : NodeId;
begin
  if p.first then
    return 0;
  else
    return p.node;
  end;
end;

function FirstRow(p : Pass) : boolean;
begin
  return !p.first & (p.node = 0 | p.term);
end;

function InPipeline(s : SlotId) : boolean;
begin
  return (stage2.valid & !stage2.bubble & stage2.slot = s)
       | (stage12.valid & !stage12.bubble & stage12.slot = s)
       | (stage13.valid & stage13.slot = s);
end;

function DoneQueued(s : SlotId) : boolean;
begin
  return exists q : QueueSlot do q < done_count & done[q] = s end;
end;

function HeldLeaves() : QueueCount;
var count : QueueCount;
begin
  count := 0;
  for t : SlotId do
    if triangle[t] then
      count := count + 1;
    end;
  end;
  return count;
end;

function LeafHeld(s : SlotId) : 0..4;
var count : 0..4;
begin
  count := 0;
  for q : QueueSlot do
    if q < leaf_count then
      if leaves[q] = s then
        count := count + 1;
      end;
    end;
  end;
  if triangle[s] then
    count := count + 1;
  end;
  if hit_register.valid then
    if hit_register.slot = s then
      count := count + 1;
    end;
  end;
  for q : QueueSlot do
    if q < hit_count then
      if hits[q].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function LeavesOutstanding() : 0..8;
var count : 0..8;
begin
  count := leaf_count + hit_count + HeldLeaves();
  if hit_register.valid then
    count := count + 1;
  end;
  return count;
end;

function CanOffer() : boolean;
var count : 0..NumSlots+SkidDepth;
begin
  count := skid_count;
  for t : SlotId do
    if state[t] != Empty then
      count := count + 1;
    end;
  end;
  return skid_count < SkidDepth & count < MaxRays;
end;

-- box miss, tag miss and box hit, where they can change the pass
function OutcomeRadix() : 1..3;
begin
  if !stage12.valid | stage12.bubble then
    return 1;
  elsif FirstRow(stage12) then
    return 1;
  elsif BoxCanHit(VisitNode(stage12)) then
    return 3;
  else
    return 2;
  end;
end;

function Choices() : 1..MaxChoices;
var count : 1..MaxChoices;
begin
  count := OutcomeRadix() * (1 + 2 * HeldLeaves());
  if leaf_count > 0 then count := count * 2; end;
  if done_count > 0 then count := count * 2; end;
  if CanOffer() then count := count * 2; end;
  if fill_out & !fill_held then count := count * 2; end;
  return count;
end;

procedure ClearSlot(s : SlotId);
begin
  state[s] := Empty;
  undefine first[s];
  undefine pointer[s];
  undefine goal[s];
  leaf_out[s] := false;
end;

procedure ClearPass(var p : Pass);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearUpdate(var u : Update);
begin
  undefine u;
  u.valid := false;
end;

procedure ApplyUpdate();
var s : SlotId;
begin
  if stage13.valid then
    s := stage13.slot;
    pointer[s] := stage13.node;
    first[s] := stage13.first;
    state[s] := stage13.after;
  end;
end;

procedure TakeDone();
var s : SlotId;
begin
  s := done[0];
  assert goal[s] = EndOfRay "done word for a ray that has not ended";
  assert !leaf_out[s] "done word while a hit return is owed";
  for q : QueueSlot do
    if q + 1 < done_count then
      done[q] := done[q + 1];
    end;
  end;
  done_count := done_count - 1;
  undefine done[done_count];
  done_credits := done_credits + 1;
  ClearSlot(s);
end;

procedure QueueDone(s : SlotId);
begin
  assert goal[s] = EndOfRay "ray retired before its traversal ended";
  done_credits := done_credits - 1;
  assert done_count < QueueDepth "done queue overflow";
  done[done_count] := s;
  done_count := done_count + 1;
end;

procedure Visit(s : SlotId; n : NodeId; hit : boolean);
begin
  assert goal[s] = n "pass visits a node the traversal does not reach";
  if IsLeaf(n) & hit then
    goal[s] := GoalOf(Skip(n));
  else
    goal[s] := GoalOf(NextNode(n, hit));
  end;
end;

procedure Replay(p : Pass; var u : Update);
begin
  u.after := Ready;
  if p.first then
    u.node := 0;
    u.first := KeepNewFlagOnReplay;
  elsif p.term & TermReplayWritesNull then
    u.node := 0;
    u.first := false;
  else
    u.node := p.node;
    u.first := false;
  end;
end;

startstate "reset"
begin
  for s : SlotId do
    ClearSlot(s);
    triangle[s] := false;
  end;
  last := NumSlots - 1;
  ClearPass(stage2);
  ClearPass(stage12);
  ClearUpdate(stage13);
  undefine skid;
  skid_count := 0;
  next_ray := 0;
  undefine leaves;
  leaf_count := 0;
  leaf_credits := QueueDepth;
  undefine hit_register;
  hit_register.valid := false;
  undefine hits;
  hit_count := 0;
  undefine done;
  done_count := 0;
  done_credits := QueueDepth;
  fill_out := false;
  fill_held := false;
  load_wait := 0;
  choices := Choices();
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset choice : 0..MaxChoices-1 do
rule "clock"
  choice < choices
==>
var
  leaf_ready   : boolean;
  done_ready   : boolean;
  offered      : boolean;
  fill_arrives : boolean;
  tag_miss     : boolean;
  box_hit      : boolean;
  returned     : SlotChoice;
  term         : boolean;
  rest         : 0..MaxChoices-1;
  digit        : 0..MaxChoices-1;
  waiting      : boolean;
  load         : boolean;
  head         : SlotId;
  issue        : enum { IssueNone, IssueBubble, IssueHit, IssueReady };
  chosen       : SlotId;
  candidate    : SlotId;
  next2        : Pass;
  next13       : Update;
  s            : SlotId;
  n            : NodeId;
  word         : HitWord;
begin
  -- inputs of this cycle
  rest := choice;
  leaf_ready := leaf_count > 0 & rest % 2 = 1;
  if leaf_count > 0 then rest := rest / 2; end;
  done_ready := done_count > 0 & rest % 2 = 1;
  if done_count > 0 then rest := rest / 2; end;
  offered := CanOffer() & rest % 2 = 1;
  if CanOffer() then rest := rest / 2; end;
  fill_arrives := fill_out & !fill_held & rest % 2 = 1;
  if fill_out & !fill_held then rest := rest / 2; end;

  digit := rest % OutcomeRadix();
  rest := rest / OutcomeRadix();
  tag_miss := digit = 1;
  box_hit := digit = 2;

  digit := rest % (1 + 2 * HeldLeaves());
  returned := NoSlot;
  term := false;
  if digit > 0 then
    term := (digit - 1) % 2 = 1;
    digit := (digit - 1) / 2;
    for t : SlotId do
      if triangle[t] & returned = NoSlot then
        if digit = 0 then
          returned := t;
        else
          digit := digit - 1;
        end;
      end;
    end;
  end;

  -- load decision
  waiting := false;
  load := false;
  if skid_count > 0 then
    head := skid[0];
    waiting := state[head] = Empty;
    load := waiting
            & !(stage2.valid & !stage2.bubble & stage2.slot % 2 = head % 2);
  end;

  -- issue choice
  issue := IssueNone;
  if fill_held then
    issue := IssueBubble;
  elsif hit_count > 0 then
    if state[hits[0].slot] = WaitHit
       & !(ParityHoldsReissue & waiting & hits[0].slot % 2 = head % 2) then
      issue := IssueHit;
      chosen := hits[0].slot;
    end;
  end;
  if issue = IssueNone then
    for k : 1..NumSlots do
      candidate := (last + k) % NumSlots;
      if issue = IssueNone & state[candidate] = Ready
         & !(waiting & candidate % 2 = head % 2) then
        issue := IssueReady;
        chosen := candidate;
      end;
    end;
  end;

  if issue = IssueHit | issue = IssueReady then
    assert !(stage13.valid & stage13.slot = chosen)
           "pointer read and write of one slot in a cycle";
    assert !InPipeline(chosen) "slot issued while in flight";
  end;

  -- stage 14
  ClearUpdate(next13);
  if stage12.valid & !stage12.bubble then
    s := stage12.slot;
    n := VisitNode(stage12);
    next13.valid := true;
    next13.slot := s;
    next13.after := Ready;
    next13.first := false;
    if stage12.reissue & stage12.term then
      goal[s] := EndOfRay;
    end;

    if FirstRow(stage12) then
      if done_credits > 0 then
        QueueDone(s);
        next13.after := Retiring;
        next13.node := stage12.node;
      else
        Replay(stage12, next13);
      end;

    elsif tag_miss then
      fill_out := true;
      Replay(stage12, next13);

    elsif IsLeaf(n) & box_hit then
      if leaf_credits > 0 then
        Visit(s, n, box_hit);
        leaf_credits := leaf_credits - 1;
        assert leaf_count < QueueDepth "leaf queue overflow";
        leaves[leaf_count] := s;
        leaf_count := leaf_count + 1;
        assert !leaf_out[s] "second leaf before the hit return";
        leaf_out[s] := true;
        next13.after := WaitHit;
        next13.node := Skip(n);
      else
        Replay(stage12, next13);
      end;

    elsif NextNode(n, box_hit) = 0 then
      if done_credits > 0 then
        Visit(s, n, box_hit);
        QueueDone(s);
        next13.after := Retiring;
        next13.node := n;
      else
        Replay(stage12, next13);
      end;

    else
      Visit(s, n, box_hit);
      next13.node := NextNode(n, box_hit);
    end;
  end;

  -- stage 15 and the done port
  -- A done word can leave in the cycle of its own pass's stage 15. The order
  -- of the two slot state writes below decides which one wins.
  if DoneTakenBeatsUpdate then
    ApplyUpdate();
    if done_ready then
      TakeDone();
    end;
  else
    if done_ready then
      TakeDone();
    end;
    ApplyUpdate();
  end;

  -- stage 1
  ClearPass(next2);
  if issue = IssueBubble then
    next2.valid := true;
    next2.bubble := true;
    fill_held := false;
  elsif issue = IssueHit | issue = IssueReady then
    next2.valid := true;
    next2.bubble := false;
    next2.slot := chosen;
    next2.first := first[chosen];
    if first[chosen] then
      next2.node := 0;
    else
      next2.node := pointer[chosen];
    end;
    next2.reissue := issue = IssueHit;
    next2.term := false;
    if issue = IssueHit then
      next2.term := hits[0].term;
      for q : QueueSlot do
        if q + 1 < hit_count then
          hits[q] := hits[q + 1];
        end;
      end;
      hit_count := hit_count - 1;
      undefine hits[hit_count];
      leaf_credits := leaf_credits + 1;
      assert leaf_out[chosen] "reissue without a leaf";
      leaf_out[chosen] := false;
    end;
    state[chosen] := InFlight;
    last := chosen;
  end;

  -- hit port
  if hit_register.valid then
    word.slot := hit_register.slot;
    word.term := hit_register.term;
    assert state[word.slot] = WaitHit "hit return dropped";
    assert hit_count < QueueDepth "hit queue overflow";
    hits[hit_count] := word;
    hit_count := hit_count + 1;
  end;
  if returned != NoSlot then
    hit_register.valid := true;
    hit_register.slot := returned;
    hit_register.term := term;
    triangle[returned] := false;
  else
    undefine hit_register;
    hit_register.valid := false;
  end;

  -- leaf port
  if leaf_ready then
    triangle[leaves[0]] := true;
    for q : QueueSlot do
      if q + 1 < leaf_count then
        leaves[q] := leaves[q + 1];
      end;
    end;
    leaf_count := leaf_count - 1;
    undefine leaves[leaf_count];
  end;

  -- ray load and the ray port
  if load then
    assert !DoneQueued(head) & !InPipeline(head) & LeafHeld(head) = 0
           "slot reused before its ray left";
    state[head] := Ready;
    first[head] := true;
    goal[head] := 0;
    for q : SkidSlot do
      if q + 1 < skid_count then
        skid[q] := skid[q + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
    load_wait := 0;
  elsif waiting then
    load_wait := load_wait + 1;
  else
    load_wait := 0;
  end;
  if offered then
    skid[skid_count] := TagOf(next_ray);
    skid_count := skid_count + 1;
    next_ray := (next_ray + 1) % RaysPerRound;
  end;

  -- fills
  if fill_arrives then
    fill_out := false;
    fill_held := true;
  end;

  stage13 := next13;
  stage12 := stage2;
  stage2 := next2;
  choices := Choices();
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "load waits at most one cycle"
  load_wait <= 1;

invariant "leaf credits match the leaves outstanding"
  leaf_credits + LeavesOutstanding() = QueueDepth;

invariant "done credits match the done queue"
  done_credits + done_count = QueueDepth;

invariant "a retiring slot has its done word queued"
  forall s : SlotId do
    state[s] = Retiring -> DoneQueued(s)
  end;

invariant "a waiting slot is owed exactly one hit return"
  forall s : SlotId do
    (state[s] = WaitHit -> LeafHeld(s) = 1)
    & (leaf_out[s] -> (state[s] = WaitHit | InPipeline(s)))
  end;

invariant "one pass per slot in the pipeline"
  forall s : SlotId do
    InPipeline(s) -> state[s] = InFlight
  end;

liveness "every ray retires"
  forall s : SlotId do state[s] = Empty end;
