const
  RING : 4;
  SLOTS : 2;
  LANES : 2;
  CREDITS : 1;
  LATE_ALLOCATIONS : 2;

  -- when true, an entry is allocated again while the entry after it is still in use
  DROP_REUSE_RULE : false;

type
  entry_t : 0..RING-1;
  count_t : 0..RING;
  wrap_t : 0..3;
  slot_t : 0..SLOTS-1;
  lane_t : 0..LANES-1;
  lane_index_t : 0..LANES;
  due_t : 0..2;
  credit_t : 0..CREDITS;

  entry_state_t : enum { Free, Open, Sent, Returned };
  half_t : enum { LowHalf, HighHalf };
  lane_kind_t : enum { Inactive, WholeNew, WholeSame, StraddleNew, StraddleSame };

  wave_t : record
    slot : slot_t;
    parity : boolean;
  end;

  entry_rec_t : record
    state : entry_state_t;
    wrap : wrap_t;
    wave : wave_t;
    lanes : array [lane_t] of boolean;
  end;

  slot_rec_t : record
    busy : boolean;
    parity : boolean;
    issued : boolean;
    active : array [lane_t] of boolean;
    due : array [lane_t] of due_t;
    ready : array [lane_t] of boolean;
    written : array [lane_t] of boolean;
  end;

  descriptor_t : record
    valid : boolean;
    straddle : boolean;
    low : entry_t;
    arrived : boolean;
  end;

  parked_t : record
    valid : boolean;
    wave : wave_t;
    half : half_t;
  end;

  element_t : record
    valid : boolean;
    wave : wave_t;
  end;

  pending_t : record
    valid : boolean;
    wrap : wrap_t;
    wave : wave_t;
  end;

var
  -- tracker
  ring : array [entry_t] of entry_rec_t;
  head : entry_t;
  tail : entry_t;
  used : count_t;
  pass : wrap_t;
  slots : array [slot_t] of slot_rec_t;
  older : slot_t;
  owed : credit_t;

  -- coalescer
  issuing : boolean;
  issue_slot : slot_t;
  next_lane : lane_index_t;
  open_valid : boolean;
  open_entry : entry_t;
  high_pending : boolean;
  high_lane : lane_t;
  kinds : array [lane_t] of lane_kind_t;

  -- partition lanes
  descriptors : array [lane_t] of array [slot_t] of descriptor_t;
  park : array [lane_t] of array [entry_t] of parked_t;
  elements : array [lane_t] of array [slot_t] of element_t;

  -- L1
  pending : array [entry_t] of pending_t;
  credits : credit_t;

function next_entry(e : entry_t) : entry_t;
begin
  return (e + 1) % RING;
end;

function can_allocate() : boolean;
begin
  if DROP_REUSE_RULE then
    return ring[head].state = Free;
  end;
  return ring[head].state = Free & ring[next_entry(head)].state = Free;
end;

function same_wave(a : wave_t; b : wave_t) : boolean;
begin
  return a.slot = b.slot & a.parity = b.parity;
end;

function of_slot(w : wave_t; s : slot_t) : boolean;
begin
  return w.slot = s & w.parity = slots[s].parity;
end;

function lanes_due(s : slot_t) : boolean;
begin
  return exists l : lane_t do slots[s].due[l] != 0 end;
end;

function lanes_ready(s : slot_t) : boolean;
begin
  return exists l : lane_t do slots[s].ready[l] end;
end;

function eligible(s : slot_t) : boolean;
begin
  return slots[s].busy & (lanes_ready(s) | (slots[s].issued & !lanes_due(s)));
end;

-- close and allocate

-- the L1 takes a request as it is presented, because request stalls belong to the pipeline model

procedure close_open();
var e : entry_t;
begin
  e := open_entry;
  assert ring[e].state = Open "closing an entry that is not open";
  if pending[e].valid then
    error "request for an entry the L1 still holds";
  end;
  ring[e].state := Sent;
  pending[e].valid := true;
  pending[e].wrap := ring[e].wrap;
  pending[e].wave := ring[e].wave;
  open_valid := false;
  undefine open_entry;
end;

procedure allocate();
var e : entry_t;
begin
  e := head;
  assert ring[e].state = Free "entry allocated while in use";
  if open_valid then
    close_open();
  end;
  ring[e].state := Open;
  ring[e].wrap := pass;
  ring[e].wave.slot := issue_slot;
  ring[e].wave.parity := slots[issue_slot].parity;
  for l : lane_t do
    ring[e].lanes[l] := false;
  end;
  open_valid := true;
  open_entry := e;
  head := next_entry(e);
  if head = 0 then
    pass := (pass + 1) % 4;
  end;
  used := used + 1;
end;

-- one sector at one lane

procedure deliver(l : lane_t; e : entry_t; s : slot_t; data : wave_t);
var half : half_t;
    low : entry_t;
begin
  if !descriptors[l][s].valid then
    error "sector for a lane without a descriptor";
  end;
  if slots[s].due[l] = 0 then
    error "sector for a lane with nothing due";
  end;
  if !of_slot(data, s) then
    error "lane received another wave's sector";
  end;

  low := descriptors[l][s].low;
  if !descriptors[l][s].straddle then
    if e != low then
      error "whole element from a sector other than its own";
    end;
    elements[l][s].valid := true;
    elements[l][s].wave := data;
  else
    if e = low then
      half := LowHalf;
    elsif e = next_entry(low) then
      half := HighHalf;
    else
      error "half from an entry that is neither the low nor the high";
    end;
    if !descriptors[l][s].arrived then
      if park[l][low].valid then
        error "parked half overwritten before it was rejoined";
      end;
      park[l][low].valid := true;
      park[l][low].wave := data;
      park[l][low].half := half;
      descriptors[l][s].arrived := true;
    else
      if !park[l][low].valid then
        error "second half found no parked half";
      end;
      if !same_wave(park[l][low].wave, data) | park[l][low].half = half then
        error "halves of different elements rejoined";
      end;
      undefine park[l][low];
      park[l][low].valid := false;
      descriptors[l][s].arrived := false;
      elements[l][s].valid := true;
      elements[l][s].wave := data;
    end;
  end;

  slots[s].due[l] := slots[s].due[l] - 1;
  if slots[s].due[l] = 0 then
    slots[s].ready[l] := true;
  end;
end;

-- one sampled return, used or dropped

procedure sample_return(e : entry_t; w : wrap_t; data : wave_t; stale : boolean);
var s : slot_t;
begin
  assert credits > 0 "return without a credit";
  credits := credits - 1;
  owed := owed + 1;

  if ring[e].state = Sent & ring[e].wrap = w then
    if stale then
      error "a repeated or unsent tag was used";
    end;
    s := ring[e].wave.slot;
    if !same_wave(ring[e].wave, data) then
      error "used return carries another wave's sector";
    end;
    if !slots[s].busy | !of_slot(ring[e].wave, s) then
      error "used return for a wave that has finished";
    end;
    ring[e].state := Returned;
    for l : lane_t do
      if ring[e].lanes[l] then
        deliver(l, e, s, data);
      end;
    end;
  end;
end;

procedure free_slot(s : slot_t);
begin
  for l : lane_t do
    undefine descriptors[l][s];
    descriptors[l][s].valid := false;
    undefine elements[l][s];
    elements[l][s].valid := false;
    slots[s].active[l] := false;
    slots[s].due[l] := 0;
    slots[s].ready[l] := false;
    slots[s].written[l] := false;
  end;
  slots[s].busy := false;
  slots[s].issued := false;
  older := (s + 1) % SLOTS;
  if !slots[older].busy then
    older := 0;
  end;
end;


-- retirement and writeback run as soon as they can

procedure writeback_group(s : slot_t);
begin
  for l : lane_t do
    if slots[s].ready[l] then
      if !slots[s].active[l] | slots[s].written[l] then
        error "beat carries a lane that is inactive or already written";
      end;
      if !elements[l][s].valid | !of_slot(elements[l][s].wave, s) then
        error "beat reads an element of another wave";
      end;
      slots[s].written[l] := true;
      slots[s].ready[l] := false;
    end;
  end;

  if slots[s].issued & !lanes_due(s) then
    for l : lane_t do
      if slots[s].active[l] != slots[s].written[l] then
        error "last beat before every active lane was written";
      end;
    end;
    free_slot(s);
  end;
end;

procedure settle();
var first : slot_t;
begin
  while ring[tail].state = Returned do
    undefine ring[tail];
    ring[tail].state := Free;
    tail := next_entry(tail);
    used := used - 1;
  end;

  first := older;
  if eligible(first) then
    writeback_group(first);
  end;
  for s : slot_t do
    if eligible(s) then
      writeback_group(s);
    end;
  end;
end;

-- address issue runs until the tracker stalls it

procedure take_lane(kind : lane_kind_t);
var l : lane_t;
    s : slot_t;
begin
  l := next_lane;
  s := issue_slot;
  next_lane := next_lane + 1;
  if kind != Inactive then
    if kind = WholeNew | kind = StraddleNew then
      allocate();
    end;
    descriptors[l][s].valid := true;
    descriptors[l][s].straddle := (kind = StraddleNew | kind = StraddleSame);
    descriptors[l][s].low := open_entry;
    descriptors[l][s].arrived := false;
    ring[open_entry].lanes[l] := true;
    slots[s].active[l] := true;
    if descriptors[l][s].straddle then
      slots[s].due[l] := 2;
      high_pending := true;
      high_lane := l;
    else
      slots[s].due[l] := 1;
    end;
  end;
end;

procedure advance();
var stalled : boolean;
    kind : lane_kind_t;
begin
  stalled := false;
  while issuing & !stalled do
    if high_pending then
      if can_allocate() then
        allocate();
        ring[open_entry].lanes[high_lane] := true;
        high_pending := false;
        undefine high_lane;
      else
        stalled := true;
      end;
    elsif next_lane < LANES then
      kind := kinds[next_lane];
      if (kind = WholeSame | kind = StraddleSame) & !open_valid then
        kind := Inactive;
      end;
      if (kind = WholeNew | kind = StraddleNew) & !can_allocate() then
        stalled := true;
      else
        take_lane(kind);
      end;
    else
      if open_valid then
        close_open();
      end;
      slots[issue_slot].issued := true;
      issuing := false;
      undefine issue_slot;
      undefine kinds;
      next_lane := 0;
    end;
  end;
end;

procedure step_all();
begin
  settle();
  advance();
  settle();
end;

startstate
begin
  for e : entry_t do
    undefine ring[e];
    ring[e].state := Free;
    undefine pending[e];
    pending[e].valid := false;
    for l : lane_t do
      undefine park[l][e];
      park[l][e].valid := false;
    end;
  end;
  head := 0;
  tail := 0;
  used := 0;
  pass := 0;
  for s : slot_t do
    slots[s].busy := false;
    slots[s].parity := false;
  end;
  for s : slot_t do
    free_slot(s);
  end;
  older := 0;
  owed := 0;

  issuing := false;
  undefine issue_slot;
  next_lane := 0;
  open_valid := false;
  undefine open_entry;
  high_pending := false;
  undefine high_lane;
  credits := CREDITS;
end;

-- command and address issue

ruleset s : slot_t; first : lane_kind_t; second : lane_kind_t do
  rule "accept header"
    !issuing & !slots[s].busy & first != WholeSame & first != StraddleSame
  ==>
  begin
    slots[s].busy := true;
    slots[s].parity := !slots[s].parity;
    slots[s].issued := false;
    if slots[(s + 1) % SLOTS].busy then
      older := (s + 1) % SLOTS;
    else
      older := s;
    end;
    issuing := true;
    issue_slot := s;
    next_lane := 0;
    kinds[0] := first;
    kinds[1] := second;
    step_all();
  end;
end;

-- L1

ruleset e : entry_t do
  rule "L1 returns sector"
    pending[e].valid & credits > 0
  ==>
  var w : wrap_t;
      data : wave_t;
  begin
    w := pending[e].wrap;
    data := pending[e].wave;
    undefine pending[e];
    pending[e].valid := false;
    sample_return(e, w, data, false);
    step_all();
  end;
end;

-- a repeated tag is any tag of the entry's last LATE_ALLOCATIONS + 1 allocations, so the L1 keeps no copies

function last_wrap(e : entry_t) : wrap_t;
begin
  if e < head then
    return pass;
  end;
  return (pass + 3) % 4;
end;

ruleset e : entry_t; age : 0..LATE_ALLOCATIONS do
  rule "L1 repeats an old tag"
    credits > 0 & !(age = 0 & ring[e].state = Sent)
  ==>
  var data : wave_t;
  begin
    undefine data;
    sample_return(e, (last_wrap(e) + 4 - age) % 4, data, true);
    step_all();
  end;
end;

rule "credit"
  owed > 0
==>
begin
  owed := owed - 1;
  credits := credits + 1;
end;

-- ownership

invariant "ring occupancy matches the pointers"
  forall e : entry_t do
    (ring[e].state != Free) = ((e + RING - tail) % RING < used)
  end
  & (head = (tail + used) % RING);

invariant "entries in flight belong to their live wave"
  forall e : entry_t do
    (ring[e].state = Open | ring[e].state = Sent)
      -> (slots[ring[e].wave.slot].busy
          & of_slot(ring[e].wave, ring[e].wave.slot))
  end;

invariant "an entry and its park slot belong to one wave"
  forall e : entry_t do
    forall l : lane_t do
      (park[l][e].valid & ring[e].state != Free)
        -> same_wave(park[l][e].wave, ring[e].wave)
    end
  end;

invariant "credits are conserved"
  credits + owed = CREDITS;

-- progress with a fair L1

liveness "every wave finishes"
  forall s : slot_t do !slots[s].busy end;
