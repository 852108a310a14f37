-- ----------------------------------------------------------------------------
-- are_pipeline.m  Tracker classify pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  SLOTS        : 1;
  CHILDREN     : 2;
  BEATS        : 2;
  SEQS         : 2;
  REPLAY_LIMIT : 2;

type
  Slot      : 0..SLOTS-1;
  Child     : 0..CHILDREN-1;
  Beat      : 0..BEATS-1;
  Seq       : 0..SEQS-1;
  Count     : 0..REPLAY_LIMIT-1;
  Select    : 0..2;
  Children  : array [Child] of boolean;
  Beats     : array [Beat] of boolean;
  SlotState : enum { FREE, OPEN, COMPLETE, FAILED };
  Kind      : enum { CONTRIBUTION, REPLAY, SCAN };

  Header : record
    kind  : Kind;
    slot  : Slot;
    beat  : Beat;
    child : Child;
    seq   : Seq;
  end;

  -- header and macro read data, cycle 3
  Decide : record
    valid  : boolean;
    h      : Header;
    bitmap : Children;
    mask   : Children;
    bsel   : Select;
    csel   : Select;
  end;

  -- decision and bypass data, cycles 4 and 5
  Carry : record
    valid  : boolean;
    slot   : Slot;
    beat   : Beat;
    bitmap : Children;
    mask   : Children;
    write  : boolean;
    open   : boolean;
  end;

  SlotFlops : record
    state : SlotState;
    seq   : Seq;
    done  : Beats;
    count : Count;
  end;

  LaneSum : record
    stale : boolean;
    has   : Children;
  end;

var
  -- tables
  bitmap_ram : array [Slot] of array [Beat] of Children;
  row_valid  : array [Slot] of array [Beat] of boolean;
  context    : array [Slot] of Children;
  slot       : array [Slot] of SlotFlops;
  child_mask : Children;

  -- pipeline
  s3 : Decide;
  s4 : Carry;
  s5 : Carry;

  -- inputs held for the next edge
  ack_valid  : boolean;
  ack_slot   : Slot;
  ack_seq    : Seq;
  expiry     : boolean;
  expiry_slot: Slot;
  pb_valid   : boolean;
  pb_slot    : Slot;
  pb_kind    : Kind;
  pb_next    : Beat;

  -- reference state and lane sums, checking only
  ref_bitmap : array [Slot] of array [Beat] of Children;
  ref_mask   : array [Slot] of Children;
  sum        : array [Slot] of array [Beat] of LaneSum;

-- ----------------------------------------------------------------------------
-- Common procedures
-- ----------------------------------------------------------------------------

function Empty() : Children;
var e : Children;
begin
  for c : Child do e[c] := false; end;
  return e;
end;

function IsEmpty(var x : Children) : boolean;
begin
  return forall c : Child do !x[c] end;
end;

function Same(var x : Children; var y : Children) : boolean;
begin
  return forall c : Child do x[c] = y[c] end;
end;

-- copies a value that may be unknown
procedure Copy(var x : Children; var y : Children);
begin
  for c : Child do
    if isundefined(y[c]) then undefine x[c]; else x[c] := y[c]; end;
  end;
end;

procedure CheckSum(s : Slot; b : Beat);
begin
  assert !sum[s][b].stale "result from a sum of a released use";
  assert Same(sum[s][b].has, ref_mask[s]) "result does not hold each masked child once";
end;

-- Release, software clear and reset leave the rows unknown.
procedure Forget(s : Slot);
begin
  for b : Beat do
    row_valid[s][b] := false;
    undefine bitmap_ram[s][b];
    ref_bitmap[s][b] := Empty();
    sum[s][b].stale := true;
    undefine sum[s][b].has;
  end;
  undefine ref_mask[s];
  slot[s].count := 0;
  for b : Beat do slot[s].done[b] := false; end;
end;

-- A released row must not come back through the bypass, so release and clear
-- empty the bypass stages that hold the slot.
procedure Kill(s : Slot);
begin
  if s4.valid then
    if s4.slot = s then s4.bitmap := Empty(); undefine s4.mask; end;
  end;
  if s5.valid then
    if s5.slot = s then s5.bitmap := Empty(); undefine s5.mask; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure Clock(in_valid : boolean; var h : Header);
var start       : array [Slot] of SlotFlops;
var base        : Children;
var mask        : Children;
var next4       : Carry;
var read_bitmap : Children;
var read_mask   : Children;
var accept      : boolean;
var first       : boolean;
var released    : boolean;
var release_slot: Slot;
var s           : Slot;
var b           : Beat;
begin
  start := slot;

  -- cycle 3: merge and decide
  next4.valid := s3.valid;
  next4.write := false;
  next4.open := false;
  if s3.valid then
    s := s3.h.slot;
    b := s3.h.beat;
    next4.slot := s;
    next4.beat := b;

    if s3.bsel = 1 then
      base := s4.bitmap;
    elsif s3.bsel = 2 then
      base := s5.bitmap;
    elsif row_valid[s][b] then
      base := s3.bitmap;
    else
      base := Empty();
    end;

    if s3.csel = 1 then
      Copy(mask, s4.mask);
    elsif s3.csel = 2 then
      Copy(mask, s5.mask);
    else
      Copy(mask, s3.mask);
    end;

    -- A FREE slot's beat uses the bitmap only when it opens the slot.
    if start[s].state = OPEN then
      assert Same(base, ref_bitmap[s][b]) "bitmap read differs from the slot's own";
    end;
    if start[s].state = OPEN then
      assert Same(mask, ref_mask[s]) "context read differs from the slot's own";
    end;

    next4.bitmap := base;
    Copy(next4.mask, mask);
    accept := false;

    switch s3.h.kind
    case CONTRIBUTION:
      if start[s].state = FREE then
        if s3.h.seq = start[s].seq & child_mask[s3.h.child] then
          assert Same(base, ref_bitmap[s][b]) "opening beat reads a bitmap of the last use";
          accept := true;
          next4.open := true;
          next4.mask := child_mask;
          mask := child_mask;
          ref_mask[s] := child_mask;
          slot[s].state := OPEN;
        end;
      elsif start[s].state = OPEN then
        if s3.h.seq = start[s].seq & mask[s3.h.child] & !base[s3.h.child] then
          accept := true;
        end;
      end;

      if accept then
        first := IsEmpty(base);
        next4.bitmap[s3.h.child] := true;
        next4.write := true;
        ref_bitmap[s][b] := next4.bitmap;

        if first then
          sum[s][b].stale := false;
          sum[s][b].has := Empty();
        else
          assert !sum[s][b].stale "contribution added to a sum of a released use";
        end;
        assert !sum[s][b].has[s3.h.child] "contribution added twice";
        sum[s][b].has[s3.h.child] := true;

        if Same(next4.bitmap, mask) then
          CheckSum(s, b);
          slot[s].done[b] := true;
          if forall i : Beat do slot[s].done[i] end then
            slot[s].state := COMPLETE;
          end;
        end;
      end;

    case REPLAY:
      if start[s].state = COMPLETE then
        CheckSum(s, b);
      end;

    case SCAN:
      -- the missing children are mask and not base, both checked above
    end;
  end;

  -- macro reads for the beat on the ports, ahead of this edge's writes
  if in_valid then
    if row_valid[h.slot][h.beat] then
      Copy(read_bitmap, bitmap_ram[h.slot][h.beat]);
    else
      undefine read_bitmap;
    end;
    Copy(read_mask, context[h.slot]);
  end;

  -- cycle 4: write
  if s4.valid & s4.write then
    bitmap_ram[s4.slot][s4.beat] := s4.bitmap;
    row_valid[s4.slot][s4.beat] := true;
  end;
  if s4.valid & s4.open then
    context[s4.slot] := s4.mask;
  end;

  -- release from the flop state at the start of the cycle
  released := false;
  if ack_valid then
    s := ack_slot;
    if start[s].state = COMPLETE & start[s].seq = ack_seq then
      released := true;
      release_slot := s;
      slot[s].state := FREE;
      slot[s].seq := (start[s].seq + 1) % SEQS;
      Forget(s);
    end;
    ack_valid := false;
    undefine ack_slot;
    undefine ack_seq;
  end;

  -- timer expiry; a release in the same cycle wins
  if expiry then
    s := expiry_slot;
    if !(released & release_slot = s) & (start[s].state = OPEN | start[s].state = COMPLETE) then
      if start[s].count + 1 >= REPLAY_LIMIT then
        slot[s].state := FAILED;
      else
        slot[s].count := start[s].count + 1;
        pb_valid := true;
        pb_slot := s;
        pb_kind := (start[s].state = OPEN ? SCAN : REPLAY);
        pb_next := 0;
      end;
    end;
    expiry := false;
    undefine expiry_slot;
  end;

  -- shift
  s5 := s4;
  s4 := next4;
  if !s4.valid then undefine s4; s4.valid := false; end;
  if !s5.valid then undefine s5; s5.valid := false; end;
  if released then Kill(release_slot); end;

  if in_valid then
    s3.valid := true;
    s3.h := h;
    Copy(s3.bitmap, read_bitmap);
    Copy(s3.mask, read_mask);
    s3.bsel := 0;
    s3.csel := 0;
    if next4.valid then
      if next4.slot = h.slot then
        s3.csel := 1;
        if next4.beat = h.beat then s3.bsel := 1; end;
      end;
    end;
    if s5.valid then
      if s3.csel = 0 & s5.slot = h.slot then s3.csel := 2; end;
      if s3.bsel = 0 & s5.slot = h.slot & s5.beat = h.beat then s3.bsel := 2; end;
    end;
  else
    undefine s3;
    s3.valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure Reset();
begin
  for s : Slot do
    slot[s].state := FREE;
    slot[s].seq := 0;
    Forget(s);
    undefine context[s];
  end;
  undefine s3;
  undefine s4;
  undefine s5;
  s3.valid := false;
  s4.valid := false;
  s5.valid := false;
  ack_valid := false;
  undefine ack_slot;
  undefine ack_seq;
  expiry := false;
  undefine expiry_slot;
  pb_valid := false;
  undefine pb_slot;
  undefine pb_kind;
  undefine pb_next;
end;

startstate "core leaves reset"
begin
  for c : Child do child_mask[c] := true; end;
  Reset();
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset s : Slot; b : Beat; c : Child; q : Seq do
  rule "clock, contribution on the ports"
    !pb_valid
  ==>
  var h : Header;
  begin
    h.kind := CONTRIBUTION;
    h.slot := s;
    h.beat := b;
    h.child := c;
    h.seq := q;
    Clock(true, h);
  end;
end;

-- The ingress holds ctb_ready low while pseudo-beats are owed, so they
-- take the cycles that contributions would have used.
rule "clock, pseudo-beat on the ports"
  pb_valid
==>
var h : Header;
begin
  h.kind := pb_kind;
  h.slot := pb_slot;
  h.beat := pb_next;
  undefine h.child;
  undefine h.seq;
  if pb_next = BEATS - 1 then
    pb_valid := false;
    undefine pb_slot;
    undefine pb_kind;
    undefine pb_next;
  else
    pb_next := pb_next + 1;
  end;
  Clock(true, h);
end;

rule "clock, no beat"
  true
==>
var h : Header;
begin
  undefine h;
  Clock(false, h);
end;

ruleset s : Slot; q : Seq do
  rule "parent ack arrives"
    !ack_valid
  ==>
  begin
    ack_valid := true;
    ack_slot := s;
    ack_seq := q;
  end;
end;

ruleset s : Slot do
  rule "timer expires"
    !expiry & !pb_valid & (slot[s].state = OPEN | slot[s].state = COMPLETE)
  ==>
  begin
    expiry := true;
    expiry_slot := s;
  end;

  rule "software clears failed slot"
    slot[s].state = FAILED
  ==>
  begin
    slot[s].state := FREE;
    Forget(s);
    Kill(s);
  end;
end;

ruleset c : Child do
  rule "child mask register written"
    true
  ==>
  begin
    child_mask[c] := !child_mask[c];
    if IsEmpty(child_mask) then child_mask[c] := true; end;
  end;
end;

rule "core reset alone"
  true
==>
begin
  Reset();
end;
