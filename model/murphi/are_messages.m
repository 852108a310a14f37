-- ----------------------------------------------------------------------------
-- are_messages.m  Slot protocol of children, engine and parent
-- ----------------------------------------------------------------------------

const
  SLOTS        : 1;
  CHILDREN     : 2;
  BEATS        : 1;
  SEQS         : 4;
  EPOCHS       : 2;
  RESETS       : 1;
  REPLAY_LIMIT : 2;
  CAPACITY     : 2;
  SMALL        : 1;

type
  Slot      : 0..SLOTS-1;
  Child     : 0..CHILDREN-1;
  Beat      : 0..BEATS-1;
  Seq       : 0..SEQS-1;
  Epoch     : 0..EPOCHS-1;
  Fill      : 0..CAPACITY;
  Index     : 0..CAPACITY-1;
  SmallFill : 0..SMALL;
  SmallIndex: 0..SMALL-1;
  Count     : 0..REPLAY_LIMIT;
  Beats     : array [Beat] of boolean;
  Children  : array [Child] of boolean;
  SlotState : enum { FREE, OPEN, COMPLETE, FAILED };
  CommandKind : enum { CREDIT, RESEND };

  -- contribution tag, held per child in a sum so that mixing shows
  Tag : record
    seq   : Seq;
    epoch : Epoch;
  end;
  Sum : array [Child] of Tag;

  Contribution : record
    slot  : Slot;
    beat  : Beat;
    child : Child;
    seq   : Seq;
    epoch : Epoch;
    late  : boolean;
  end;

  Command : record
    kind  : CommandKind;
    slot  : Slot;
    seq   : Seq;
    epoch : Epoch;
    beats : Beats;
    late  : boolean;
  end;

  Result : record
    slot   : Slot;
    beat   : Beat;
    seq    : Seq;
    epoch  : Epoch;
    replay : boolean;
    sum    : Sum;
    late   : boolean;
  end;

  Ack : record
    slot  : Slot;
    seq   : Seq;
    epoch : Epoch;
    late  : boolean;
  end;

  UpChannel     : record n : Fill; m : array [Index] of Contribution; end;
  DownChannel   : record n : SmallFill; m : array [SmallIndex] of Command; end;
  ResultChannel : record n : Fill; m : array [Index] of Result;       end;
  AckChannel    : record n : SmallFill; m : array [SmallIndex] of Ack;     end;

  EngineSlot : record
    state  : SlotState;
    seq    : Seq;
    bitmap : array [Beat] of Children;
    sum    : array [Beat] of Sum;
    count  : Count;
    credit : boolean;
  end;

  ChildSlot : record
    epoch : Epoch;
    seq   : Seq;
    todo  : Beats;
  end;

  ParentSlot : record
    epoch : Epoch;
    next  : Seq;
    got   : Beats;
  end;

var
  engine_epoch : Epoch;
  engine       : array [Slot] of EngineSlot;
  child        : array [Child] of array [Slot] of ChildSlot;
  parent       : array [Slot] of ParentSlot;

  up   : UpChannel;
  down : array [Child] of DownChannel;
  res  : ResultChannel;
  ack  : AckChannel;

  -- checking only
  resets    : 0..RESETS;
  faults    : array [Slot] of Count;
  losses    : array [Slot] of Count;

-- ----------------------------------------------------------------------------
-- Sequence and epoch arithmetic
-- ----------------------------------------------------------------------------

-- distance from b forward to a
function SeqAhead(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQS - b) % SEQS;
end;

-- One reset at most is taken, so epochs never wrap here. The hardware
-- compares them as serial numbers over the 4-bit field.
function EpochNewer(a : Epoch; b : Epoch) : boolean;
begin
  return a > b;
end;

function AllChildren() : Children;
var c : Children;
begin
  for i : Child do c[i] := true; end;
  return c;
end;

function NoBeats() : Beats;
var b : Beats;
begin
  for i : Beat do b[i] := false; end;
  return b;
end;

function AllBeats() : Beats;
var b : Beats;
begin
  for i : Beat do b[i] := true; end;
  return b;
end;

function AnyBeat(b : Beats) : boolean;
begin
  return exists i : Beat do b[i] end;
end;

-- Each lost or delayed message of a slot allows one expiry of its timer.
-- Channels lose at most REPLAY_LIMIT messages of one use.
procedure Fault(s : Slot);
begin
  if faults[s] < REPLAY_LIMIT then faults[s] := faults[s] + 1; end;
  if losses[s] < REPLAY_LIMIT then losses[s] := losses[s] + 1; end;
end;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

-- Channels are unordered, so their entries are kept sorted to avoid counting
-- one channel content once per arrival order.
function UpKey(var m : Contribution) : 0..255;
begin
  return ((((m.slot * BEATS + m.beat) * CHILDREN + m.child) * SEQS + m.seq) * EPOCHS + m.epoch) * 2
         + (m.late ? 1 : 0);
end;

function DownKey(var m : Command) : 0..255;
var k : 0..255;
begin
  k := ((m.slot * SEQS + m.seq) * EPOCHS + m.epoch) * 2 + (m.kind = CREDIT ? 1 : 0);
  for b : Beat do k := k * 2 + (m.beats[b] ? 1 : 0); end;
  return k * 2 + (m.late ? 1 : 0);
end;

function ResultKey(var m : Result) : 0..255;
begin
  return ((((m.slot * BEATS + m.beat) * SEQS + m.seq) * EPOCHS + m.epoch) * 2
         + (m.replay ? 1 : 0)) * 2 + (m.late ? 1 : 0);
end;

function AckKey(var m : Ack) : 0..255;
begin
  return ((m.slot * SEQS + m.seq) * EPOCHS + m.epoch) * 2 + (m.late ? 1 : 0);
end;

procedure SortUp();
var t : Contribution;
begin
  if up.n = 2 then
    if UpKey(up.m[0]) > UpKey(up.m[1]) then t := up.m[0]; up.m[0] := up.m[1]; up.m[1] := t; end;
  end;
end;

procedure SortDown(c : Child);
var t : Command;
begin
  if down[c].n = 2 then
    if DownKey(down[c].m[0]) > DownKey(down[c].m[1]) then
      t := down[c].m[0]; down[c].m[0] := down[c].m[1]; down[c].m[1] := t;
    end;
  end;
end;

procedure SortResult();
var t : Result;
begin
  if res.n = 2 then
    if ResultKey(res.m[0]) > ResultKey(res.m[1]) then t := res.m[0]; res.m[0] := res.m[1]; res.m[1] := t; end;
  end;
end;

procedure SortAck();
var t : Ack;
begin
  if ack.n = 2 then
    if AckKey(ack.m[0]) > AckKey(ack.m[1]) then t := ack.m[0]; ack.m[0] := ack.m[1]; ack.m[1] := t; end;
  end;
end;

procedure SortAll();
begin
  SortUp();
  SortResult();
  SortAck();
  for c : Child do SortDown(c); end;
end;

-- A message sent into a full channel is lost, which counts as a fault.
procedure SendUp(var m : Contribution);
begin
  if up.n < CAPACITY then
    up.m[up.n] := m;
    up.n := up.n + 1;
  else
    Fault(m.slot);
  end;
end;

procedure SendDown(c : Child; var m : Command);
begin
  if down[c].n < SMALL then
    down[c].m[down[c].n] := m;
    down[c].n := down[c].n + 1;
  else
    Fault(m.slot);
  end;
end;

procedure SendResult(var m : Result);
begin
  if res.n < CAPACITY then
    res.m[res.n] := m;
    res.n := res.n + 1;
  else
    Fault(m.slot);
  end;
end;

procedure SendAck(var m : Ack);
begin
  if ack.n < SMALL then
    ack.m[ack.n] := m;
    ack.n := ack.n + 1;
  else
    Fault(m.slot);
  end;
end;

procedure TakeUp(i : Index);
begin
  for j : Index do
    if j >= i & j + 1 < up.n then up.m[j] := up.m[j + 1]; end;
  end;
  up.n := up.n - 1;
  undefine up.m[up.n];
end;

procedure TakeDown(c : Child; i : Index);
begin
  for j : Index do
    if j >= i & j + 1 < down[c].n then down[c].m[j] := down[c].m[j + 1]; end;
  end;
  down[c].n := down[c].n - 1;
  undefine down[c].m[down[c].n];
end;

procedure TakeResult(i : Index);
begin
  for j : Index do
    if j >= i & j + 1 < res.n then res.m[j] := res.m[j + 1]; end;
  end;
  res.n := res.n - 1;
  undefine res.m[res.n];
end;

procedure TakeAck(i : Index);
begin
  for j : Index do
    if j >= i & j + 1 < ack.n then ack.m[j] := ack.m[j + 1]; end;
  end;
  ack.n := ack.n - 1;
  undefine ack.m[ack.n];
end;

-- Late messages of a slot arrive after its next timer expiry.
procedure ReleaseLate(s : Slot);
begin
  for i : Index do
    if i < up.n then
      if up.m[i].slot = s then up.m[i].late := false; end;
    end;
    if i < res.n then
      if res.m[i].slot = s then res.m[i].late := false; end;
    end;
    if i < ack.n then
      if ack.m[i].slot = s then ack.m[i].late := false; end;
    end;
    for c : Child do
      if i < down[c].n then
        if down[c].m[i].slot = s then down[c].m[i].late := false; end;
      end;
    end;
  end;
end;

-- A message lives until its slot has moved on by two sequences. The hardware
-- relies on the same bound over 1024 sequences.
procedure Expire(s : Slot; q : Seq);
var i : Fill;
begin
  i := 0;
  while i < up.n do
    if up.m[i].slot = s & up.m[i].seq = q & up.m[i].epoch = engine_epoch then
      TakeUp(i);
    else
      i := i + 1;
    end;
  end;
  i := 0;
  while i < res.n do
    if res.m[i].slot = s & res.m[i].seq = q & res.m[i].epoch = engine_epoch then
      TakeResult(i);
    else
      i := i + 1;
    end;
  end;
  i := 0;
  while i < ack.n do
    if ack.m[i].slot = s & ack.m[i].seq = q & ack.m[i].epoch = engine_epoch then
      TakeAck(i);
    else
      i := i + 1;
    end;
  end;
  for c : Child do
    i := 0;
    while i < down[c].n do
      if down[c].m[i].slot = s & down[c].m[i].seq = q & down[c].m[i].epoch = engine_epoch then
        TakeDown(c, i);
      else
        i := i + 1;
      end;
    end;
  end;
end;

-- Nothing can move slot s on except its timer.
function Quiet(s : Slot) : boolean;
begin
  if engine[s].credit then return false; end;
  for c : Child do
    if AnyBeat(child[c][s].todo) then return false; end;
  end;
  for i : Index do
    if i < up.n then
      if up.m[i].slot = s & !up.m[i].late then return false; end;
    end;
    if i < res.n then
      if res.m[i].slot = s & !res.m[i].late then return false; end;
    end;
    if i < ack.n then
      if ack.m[i].slot = s & !ack.m[i].late then return false; end;
    end;
    for c : Child do
      if i < down[c].n then
        if down[c].m[i].slot = s & !down[c].m[i].late then return false; end;
      end;
    end;
  end;
  return true;
end;


-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

procedure ClearRows(s : Slot);
begin
  for b : Beat do
    for c : Child do
      engine[s].bitmap[b][c] := false;
      undefine engine[s].sum[b][c];
    end;
  end;
end;

procedure EmitResult(s : Slot; b : Beat; replay : boolean);
var m : Result;
begin
  m.slot   := s;
  m.beat   := b;
  m.seq    := engine[s].seq;
  m.epoch  := engine_epoch;
  m.replay := replay;
  m.sum    := engine[s].sum[b];
  m.late   := false;
  SendResult(m);
end;

procedure Accumulate(var m : Contribution);
var s : Slot;
begin
  s := m.slot;
  assert isundefined(engine[s].sum[m.beat][m.child].seq) "contribution added twice to one sum";
  engine[s].bitmap[m.beat][m.child] := true;
  engine[s].sum[m.beat][m.child].seq := m.seq;
  engine[s].sum[m.beat][m.child].epoch := m.epoch;
  if engine[s].bitmap[m.beat] = AllChildren() then
    EmitResult(s, m.beat, false);
  end;
  if forall b : Beat do engine[s].bitmap[b] = AllChildren() end then
    engine[s].state := COMPLETE;
  end;
end;

-- A sequence behind the slot's own is an old message; one ahead of it can
-- only come from a child that was never granted it.
procedure StaleContribution(var m : Contribution);
var s : Slot;
begin
  s := m.slot;
  if m.epoch != engine_epoch then
    assert EpochNewer(engine_epoch, m.epoch) "contribution from a newer epoch";
  elsif engine[s].state = FAILED then
    assert SeqAhead(engine[s].seq, m.seq) <= 1 "contribution to a failed slot from another use";
  else
    assert SeqAhead(engine[s].seq, m.seq) = 1 "contribution ahead of its slot";
  end;
end;

procedure EngineContribution(var m : Contribution);
var s : Slot;
begin
  s := m.slot;
  if m.epoch != engine_epoch then
    StaleContribution(m);
    return;
  end;
  switch engine[s].state
  case FREE:
    if m.seq = engine[s].seq then
      ClearRows(s);
      engine[s].count := 0;
      engine[s].state := OPEN;
      Accumulate(m);
    else
      StaleContribution(m);
    end;
  case OPEN:
    if m.seq = engine[s].seq then
      if !engine[s].bitmap[m.beat][m.child] then
        Accumulate(m);
      end;
    else
      StaleContribution(m);
    end;
  case COMPLETE:
    if m.seq != engine[s].seq then
      StaleContribution(m);
    end;
  case FAILED:
    StaleContribution(m);
  end;
end;

procedure EngineAck(var m : Ack);
var s : Slot;
begin
  s := m.slot;
  if m.epoch != engine_epoch then
    assert EpochNewer(engine_epoch, m.epoch) "ack from a newer epoch";
  elsif engine[s].state = COMPLETE & m.seq = engine[s].seq then
    assert parent[s].epoch = engine_epoch & parent[s].next = (m.seq + 1) % SEQS
      "slot released before the parent took its result";
    Expire(s, (engine[s].seq + SEQS - 1) % SEQS);
    engine[s].state := FREE;
    engine[s].seq := (engine[s].seq + 1) % SEQS;
    ClearRows(s);
    engine[s].credit := true;
    faults[s] := 0;
    losses[s] := 0;
  elsif SeqAhead(engine[s].seq, m.seq) = 1 then
    -- repeated ack of the previous use
  elsif m.seq = engine[s].seq & engine[s].state != COMPLETE then
    -- ack of a use that failed and was cleared, or is being resent
  else
    error "ack that no state expects";
  end;
end;

procedure EngineExpiry(s : Slot);
var m : Command;
var missing : Beats;
begin
  ReleaseLate(s);
  if engine[s].state = FREE then
    engine[s].credit := true;
    return;
  end;

  assert faults[s] > 0 "timer expired more often than messages were lost";
  faults[s] := faults[s] - 1;
  engine[s].count := engine[s].count + 1;
  if engine[s].count >= REPLAY_LIMIT then
    engine[s].state := FAILED;
    return;
  end;

  if engine[s].state = OPEN then
    for c : Child do
      for b : Beat do missing[b] := !engine[s].bitmap[b][c]; end;
      if AnyBeat(missing) then
        m.kind  := RESEND;
        m.slot  := s;
        m.seq   := engine[s].seq;
        m.epoch := engine_epoch;
        m.beats := missing;
        m.late  := false;
        SendDown(c, m);
      end;
    end;
  else
    for b : Beat do EmitResult(s, b, true); end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Children
-- ----------------------------------------------------------------------------

-- A credit or a resend request grants its sequence. A request names only the
-- missing beats, a credit all of them.
procedure ChildGrant(c : Child; var m : Command);
var s : Slot;
var grant : Beats;
begin
  s := m.slot;
  if m.kind = CREDIT then grant := AllBeats(); else grant := m.beats; end;

  if m.epoch != child[c][s].epoch then
    if EpochNewer(m.epoch, child[c][s].epoch) then
      child[c][s].epoch := m.epoch;
      child[c][s].seq := m.seq;
      child[c][s].todo := grant;
    end;
    return;
  end;

  switch SeqAhead(m.seq, child[c][s].seq)
  case 0:
    for b : Beat do
      child[c][s].todo[b] := child[c][s].todo[b] | grant[b];
    end;
  case 1:
    child[c][s].seq := m.seq;
    child[c][s].todo := grant;
  case SEQS - 1:
    -- late or repeated message of the previous use
  else
    error "child granted a sequence two ahead of its own";
  end;
end;

-- ----------------------------------------------------------------------------
-- Parent
-- ----------------------------------------------------------------------------

procedure ParentAck(s : Slot; q : Seq);
var m : Ack;
begin
  m.slot  := s;
  m.seq   := q;
  m.epoch := parent[s].epoch;
  m.late  := false;
  SendAck(m);
end;

procedure ParentResult(var m : Result);
var s : Slot;
begin
  s := m.slot;
  if m.epoch != parent[s].epoch then
    if !EpochNewer(m.epoch, parent[s].epoch) then return; end;
    parent[s].epoch := m.epoch;
    parent[s].next := 0;
    parent[s].got := NoBeats();
  end;

  switch SeqAhead(parent[s].next, m.seq)
  case 0:
    if parent[s].got[m.beat] then return; end;
    for c : Child do
      assert !isundefined(m.sum[c].seq) "result misses a contribution";
      assert m.sum[c].seq = m.seq & m.sum[c].epoch = m.epoch "result holds a contribution of another use";
    end;
    parent[s].got[m.beat] := true;
    if forall b : Beat do parent[s].got[b] end then
      parent[s].next := (parent[s].next + 1) % SEQS;
      parent[s].got := NoBeats();
      ParentAck(s, m.seq);
    end;
  case 1:
    ParentAck(s, m.seq);
  case 2:
    -- older than the last reduction taken
  else
    error "result of a sequence ahead of the parent";
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "core leaves reset"
begin
  engine_epoch := 0;
  for s : Slot do
    engine[s].state := FREE;
    engine[s].seq := 0;
    ClearRows(s);
    engine[s].count := 0;
    engine[s].credit := true;
    parent[s].epoch := 0;
    parent[s].next := 0;
    parent[s].got := NoBeats();
    faults[s] := 0;
    losses[s] := 0;
    for c : Child do
      child[c][s].epoch := 0;
      child[c][s].seq := 0;
      child[c][s].todo := NoBeats();
    end;
  end;
  up.n := 0;
  res.n := 0;
  ack.n := 0;
  for c : Child do down[c].n := 0; end;
  resets := 0;
end;

-- ----------------------------------------------------------------------------
-- Engine rules
-- ----------------------------------------------------------------------------

ruleset s : Slot do
  rule "engine sends credit"
    engine[s].credit
  ==>
  var m : Command;
  begin
    m.kind  := CREDIT;
    m.slot  := s;
    m.seq   := engine[s].seq;
    m.epoch := engine_epoch;
    m.beats := AllBeats();
    m.late  := false;
    for c : Child do SendDown(c, m); end;
    engine[s].credit := false;
    SortAll();
  end;

  rule "engine timer expires"
    engine[s].state != FAILED & Quiet(s)
  ==>
  begin
    EngineExpiry(s);
    SortAll();
  end;

  rule "software clears failed slot"
    engine[s].state = FAILED
  ==>
  begin
    engine[s].state := FREE;
    ClearRows(s);
    engine[s].count := 0;
    engine[s].credit := true;
    SortAll();
  end;
end;

rule "core reset alone"
  resets < RESETS
==>
begin
  resets := resets + 1;
  engine_epoch := engine_epoch + 1;
  for s : Slot do
    engine[s].state := FREE;
    engine[s].seq := 0;
    ClearRows(s);
    engine[s].count := 0;
    engine[s].credit := true;
    faults[s] := 0;
    losses[s] := 0;
    ReleaseLate(s);
  end;
  SortAll();
end;

-- ----------------------------------------------------------------------------
-- Children rules
-- ----------------------------------------------------------------------------

ruleset c : Child; s : Slot; b : Beat do
  rule "child sends beat"
    child[c][s].todo[b]
  ==>
  var m : Contribution;
  begin
    m.slot  := s;
    m.beat  := b;
    m.child := c;
    m.seq   := child[c][s].seq;
    m.epoch := child[c][s].epoch;
    m.late  := false;
    child[c][s].todo[b] := false;
    SendUp(m);
    SortAll();
  end;
end;

-- ----------------------------------------------------------------------------
-- Delivery, loss, duplication and delay
-- ----------------------------------------------------------------------------

ruleset i : Index do
  rule "contribution reaches engine"
    i < up.n & !up.m[i].late
  ==>
  var m : Contribution;
  begin
    m := up.m[i];
    TakeUp(i);
    EngineContribution(m);
    SortAll();
  end;

  rule "contribution lost"
    i < up.n & losses[up.m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(up.m[i].slot);
    TakeUp(i);
    SortAll();
  end;

  rule "contribution duplicated"
    i < up.n & up.n < CAPACITY
  ==>
  begin
    up.m[up.n] := up.m[i];
    up.m[up.n].late := false;
    up.n := up.n + 1;
    SortAll();
  end;

  rule "contribution delayed past a timeout"
    i < up.n & !up.m[i].late & losses[up.m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(up.m[i].slot);
    up.m[i].late := true;
    SortAll();
  end;

  rule "result reaches parent"
    i < res.n & !res.m[i].late
  ==>
  var m : Result;
  begin
    m := res.m[i];
    TakeResult(i);
    ParentResult(m);
    SortAll();
  end;

  rule "result lost"
    i < res.n & losses[res.m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(res.m[i].slot);
    TakeResult(i);
    SortAll();
  end;

  rule "result duplicated"
    i < res.n & res.n < CAPACITY
  ==>
  begin
    res.m[res.n] := res.m[i];
    res.m[res.n].late := false;
    res.n := res.n + 1;
    SortAll();
  end;

  rule "result delayed past a timeout"
    i < res.n & !res.m[i].late & losses[res.m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(res.m[i].slot);
    res.m[i].late := true;
    SortAll();
  end;

  rule "ack reaches engine"
    i < ack.n & !ack.m[i].late
  ==>
  var m : Ack;
  begin
    m := ack.m[i];
    TakeAck(i);
    EngineAck(m);
    SortAll();
  end;

  rule "ack lost"
    i < ack.n & losses[ack.m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(ack.m[i].slot);
    TakeAck(i);
    SortAll();
  end;

  rule "ack duplicated"
    i < ack.n & ack.n < SMALL
  ==>
  begin
    ack.m[ack.n] := ack.m[i];
    ack.m[ack.n].late := false;
    ack.n := ack.n + 1;
    SortAll();
  end;

  rule "ack delayed past a timeout"
    i < ack.n & !ack.m[i].late & losses[ack.m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(ack.m[i].slot);
    ack.m[i].late := true;
    SortAll();
  end;
end;

ruleset c : Child; i : Index do
  rule "command reaches child"
    i < down[c].n & !down[c].m[i].late
  ==>
  var m : Command;
  begin
    m := down[c].m[i];
    TakeDown(c, i);
    ChildGrant(c, m);
    SortAll();
  end;

  rule "command lost"
    i < down[c].n & faults[down[c].m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(down[c].m[i].slot);
    TakeDown(c, i);
    SortAll();
  end;

  rule "command duplicated"
    i < down[c].n & down[c].n < SMALL
  ==>
  begin
    down[c].m[down[c].n] := down[c].m[i];
    down[c].m[down[c].n].late := false;
    down[c].n := down[c].n + 1;
    SortAll();
  end;

  rule "command delayed past a timeout"
    i < down[c].n & !down[c].m[i].late & faults[down[c].m[i].slot] < REPLAY_LIMIT
  ==>
  begin
    Fault(down[c].m[i].slot);
    down[c].m[i].late := true;
    SortAll();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "failed slot counted every expiry"
  forall s : Slot do
    engine[s].state = FAILED -> engine[s].count = REPLAY_LIMIT
  end;

invariant "parent is never ahead of the engine by more than one"
  forall s : Slot do
    parent[s].epoch = engine_epoch & engine[s].state != COMPLETE & engine[s].state != FAILED
      -> SeqAhead(parent[s].next, engine[s].seq) <= 1
  end;
