const
  RING : 4;
  SLOTS : 2;
  LANES : 2;
  COMPONENTS : 4;
  WRITEBACK_LATENCY : 6;
  UNCONTENDED_EDGES : WRITEBACK_LATENCY + COMPONENTS - 1;

  -- last component of a contended return, in edges after its sampling edge
  CONTENDED_EDGES : 12;

  -- when true, lane 1 takes part in waves, so that one wave can need two groups
  SECOND_LANE : false;

type
  entry_t : 0..RING-1;
  count_t : 0..RING;
  wrap_t : 0..3;
  slot_t : 0..SLOTS-1;
  lane_t : 0..LANES-1;
  lane_index_t : 0..LANES;
  due_t : 0..2;
  comp_t : 0..COMPONENTS-1;
  age_t : 0..CONTENDED_EDGES;

  entry_state_t : enum { Free, Open, Sent, Returned };
  half_t : enum { LowHalf, HighHalf };
  merge_t : enum { Whole, Joined };

  -- lane 0 covers every element kind, lane 1 only whole elements
  first_kind_t : enum { FirstInactive, FirstWhole, FirstStraddle };
  second_kind_t : enum { SecondInactive, SecondNew, SecondSame };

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
    finishing : boolean;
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

  half_rec_t : record
    valid : boolean;
    wave : wave_t;
    half : half_t;
  end;

  element_t : record
    valid : boolean;
    wave : wave_t;
  end;

  -- registered return, broadcast and beats

  return_reg_t : record
    valid : boolean;
    entry : entry_t;
    wrap : wrap_t;
    data : wave_t;
  end;

  broadcast_t : record
    valid : boolean;
    entry : entry_t;
    slot : slot_t;
    data : wave_t;
    lanes : array [lane_t] of boolean;
    uncontended : boolean;
  end;

  write_reg_t : record
    valid : boolean;
    index : entry_t;
    value : half_rec_t;
  end;

  merge_reg_t : record
    valid : boolean;
    kind : merge_t;
    slot : slot_t;
    arriving : half_rec_t;
    other : half_rec_t;
  end;

  beat_t : record
    valid : boolean;
    slot : slot_t;
    wave : wave_t;
    comp : comp_t;
    lanes : array [lane_t] of boolean;
    last : boolean;
  end;

  latency_t : record
    valid : boolean;
    age : age_t;
    uncontended : boolean;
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
  port : return_reg_t;
  stage_broadcast : broadcast_t;
  top_broadcast : broadcast_t;

  -- scheduler
  group_valid : boolean;
  group : beat_t;
  top_beat : beat_t;

  -- coalescer
  issuing : boolean;
  issue_slot : slot_t;
  next_lane : lane_index_t;
  first_kind : first_kind_t;
  second_kind : second_kind_t;
  open_valid : boolean;
  open_entry : entry_t;
  high_pending : boolean;
  request_valid : boolean;
  request_entry : entry_t;
  format_write : wave_t;
  format_write_valid : boolean;

  -- partition lanes
  broadcast : broadcast_t;
  descriptors : array [lane_t] of array [slot_t] of descriptor_t;
  park : array [lane_t] of array [entry_t] of half_rec_t;
  park_write : array [lane_t] of write_reg_t;
  merging : array [lane_t] of merge_reg_t;
  elements : array [lane_t] of array [slot_t] of element_t;
  formats : array [slot_t] of element_t;
  part_beat : beat_t;
  unpack_beat : beat_t;
  release_valid : boolean;
  release_slot : slot_t;

  -- L1 and measurement
  pending : array [entry_t] of boolean;
  latency : array [slot_t] of array [lane_t] of latency_t;

function next_entry(e : entry_t) : entry_t;
begin
  return (e + 1) % RING;
end;

function same_wave(a : wave_t; b : wave_t) : boolean;
begin
  return a.slot = b.slot & a.parity = b.parity;
end;

function of_slot(w : wave_t; s : slot_t) : boolean;
begin
  return w.slot = s & w.parity = slots[s].parity;
end;

function can_allocate() : boolean;
begin
  return ring[head].state = Free & ring[next_entry(head)].state = Free;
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
  return slots[s].busy & !slots[s].finishing
         & (lanes_ready(s) | (slots[s].issued & !lanes_due(s)));
end;

function block_quiet() : boolean;
begin
  return !group_valid & !top_beat.valid & !part_beat.valid & !unpack_beat.valid
         & !stage_broadcast.valid & !top_broadcast.valid & !broadcast.valid
         & (forall l : lane_t do !merging[l].valid end)
         & (forall s : slot_t do !lanes_ready(s) end);
end;

function busy_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure free_slot(s : slot_t);
begin
  for l : lane_t do
    undefine descriptors[l][s];
    descriptors[l][s].valid := false;
    slots[s].active[l] := false;
    slots[s].due[l] := 0;
    slots[s].ready[l] := false;
    slots[s].written[l] := false;
  end;
  slots[s].busy := false;
  slots[s].issued := false;
  slots[s].finishing := false;
  older := (s + 1) % SLOTS;
  if !slots[older].busy then
    older := 0;
  end;
end;

-- writeback pins

procedure pins_stage();
var s : slot_t;
begin
  if unpack_beat.valid then
    s := unpack_beat.slot;
    for l : lane_t do
      if unpack_beat.lanes[l] then
        if !latency[s][l].valid then
          error "component of a lane that no return completed";
        end;
        if latency[s][l].uncontended
           & latency[s][l].age != WRITEBACK_LATENCY + unpack_beat.comp then
          error "uncontended component off its edge";
        end;
        if latency[s][l].uncontended & latency[s][l].age > UNCONTENDED_EDGES then
          error "uncontended return later than its bound";
        end;
        if unpack_beat.comp = COMPONENTS - 1 then
          undefine latency[s][l];
          latency[s][l].valid := false;
        end;
      end;
    end;
  end;
end;

-- unpack stage 1 reads the element buffer and the slot's format

procedure unpack_stage();
var s : slot_t;
begin
  if part_beat.valid then
    s := part_beat.slot;
    if !formats[s].valid | !same_wave(formats[s].wave, part_beat.wave) then
      error "beat converted with another wave's format";
    end;
    for l : lane_t do
      if part_beat.lanes[l] then
        if !elements[l][s].valid | !same_wave(elements[l][s].wave, part_beat.wave) then
          error "beat reads an element of another wave";
        end;
      end;
    end;
  end;
  if part_beat.valid & part_beat.last then
    for l : lane_t do
      undefine elements[l][s];
      elements[l][s].valid := false;
    end;
    undefine formats[s];
    formats[s].valid := false;
  end;
  unpack_beat := part_beat;
  part_beat := top_beat;
end;

-- merge and element buffer write

procedure merge_stage(l : lane_t);
var m : merge_reg_t;
begin
  m := merging[l];
  if m.valid then
    if m.kind = Joined then
      if !m.other.valid | !same_wave(m.other.wave, m.arriving.wave)
         | m.other.half = m.arriving.half then
        error "halves of different elements rejoined";
      end;
    end;
    elements[l][m.slot].valid := true;
    elements[l][m.slot].wave := m.arriving.wave;
  end;
  undefine merging[l];
  merging[l].valid := false;
end;

-- descriptor, rotate and park access

procedure lane_stage(l : lane_t);
var d : descriptor_t;
    s : slot_t;
    e : entry_t;
    w : write_reg_t;
    h : half_rec_t;
    consumed : boolean;
begin
  w := park_write[l];
  undefine park_write[l];
  park_write[l].valid := false;
  consumed := false;

  if broadcast.valid & broadcast.lanes[l] then
    s := broadcast.slot;
    e := broadcast.entry;
    d := descriptors[l][s];
    if !d.valid then
      error "sector for a lane without a descriptor";
    end;
    if !of_slot(broadcast.data, s) then
      error "lane received another wave's sector";
    end;
    merging[l].valid := true;
    merging[l].slot := s;
    merging[l].arriving.valid := true;
    merging[l].arriving.wave := broadcast.data;
    if !d.straddle then
      merging[l].kind := Whole;
      merging[l].arriving.half := LowHalf;
      undefine merging[l].other;
      merging[l].other.valid := false;
    else
      if e = d.low then
        h.half := LowHalf;
      elsif e = next_entry(d.low) then
        h.half := HighHalf;
      else
        error "half from an entry that is neither the low nor the high";
      end;
      h.valid := true;
      h.wave := broadcast.data;
      merging[l].arriving := h;
      if !d.arrived then
        undefine merging[l];
        merging[l].valid := false;
        park_write[l].valid := true;
        park_write[l].index := d.low;
        park_write[l].value := h;
        descriptors[l][s].arrived := true;
      else
        -- a write of the same entry lands on the macro at this edge, so take it from the write register
        merging[l].kind := Joined;
        if w.valid & w.index = d.low then
          merging[l].other := w.value;
          consumed := true;
        else
          merging[l].other := park[l][d.low];
          undefine park[l][d.low];
          park[l][d.low].valid := false;
        end;
        descriptors[l][s].arrived := false;
      end;
    end;
  end;

  if w.valid & !consumed then
    if park[l][w.index].valid then
      error "parked half overwritten before it was rejoined";
    end;
    park[l][w.index] := w.value;
  end;
end;

-- due counts, scheduler and ws registers

procedure scheduler_stage();
var s : slot_t;
    pick : slot_t;
    found : boolean;
    final : boolean;
    b : broadcast_t;
begin
  b := top_broadcast;
  if b.valid then
    s := b.slot;
    for l : lane_t do
      if b.lanes[l] then
        if slots[s].due[l] = 0 then
          error "sector for a lane with nothing due";
        end;
        slots[s].due[l] := slots[s].due[l] - 1;
        if slots[s].due[l] = 0 then
          slots[s].ready[l] := true;
        end;
      end;
    end;
  end;
  undefine top_broadcast;
  top_broadcast.valid := false;

  if group_valid then
    top_beat := group;
    top_beat.last := group.last & group.comp = COMPONENTS - 1;
    if group.comp = COMPONENTS - 1 then
      group_valid := false;
      clear_beat(group);
    else
      group.comp := group.comp + 1;
    end;
  else
    found := false;
    if eligible(older) then
      pick := older;
      found := true;
    else
      for t : slot_t do
        if !found & eligible(t) then
          pick := t;
          found := true;
        end;
      end;
    end;

    if !found then
      clear_beat(top_beat);
    else
      final := slots[pick].issued & !lanes_due(pick);
      top_beat.valid := true;
      top_beat.slot := pick;
      top_beat.wave.slot := pick;
      top_beat.wave.parity := slots[pick].parity;
      top_beat.comp := 0;
      for l : lane_t do
        top_beat.lanes[l] := slots[pick].ready[l];
        if slots[pick].ready[l] then
          if !slots[pick].active[l] | slots[pick].written[l] then
            error "beat carries a lane that is inactive or already written";
          end;
          slots[pick].written[l] := true;
          slots[pick].ready[l] := false;
        end;
      end;
      if final then
        slots[pick].finishing := true;
        for l : lane_t do
          if slots[pick].active[l] != slots[pick].written[l] then
            error "last group before every active lane was ready";
          end;
        end;
      end;
      if COMPONENTS > 1 & (exists l : lane_t do top_beat.lanes[l] end) then
        group := top_beat;
        group.comp := 1;
        group.last := final;
        group_valid := true;
        top_beat.last := false;
      else
        top_beat.last := final;
      end;
    end;
  end;

  if top_beat.valid & top_beat.last then
    release_valid := true;
    release_slot := top_beat.slot;
  end;
end;

-- broadcast stage to the partitions and the due tables

procedure broadcast_stage();
begin
  broadcast := stage_broadcast;
  top_broadcast := stage_broadcast;
end;

-- tag lookup

procedure lookup_stage(quiet : boolean);
var e : entry_t;
    s : slot_t;
    b : broadcast_t;
    left : due_t;
begin
  undefine stage_broadcast;
  stage_broadcast.valid := false;
  if !port.valid then
    return;
  end;
  e := port.entry;
  if ring[e].state != Sent | ring[e].wrap != port.wrap then
    return;
  end;
  s := ring[e].wave.slot;
  if !same_wave(ring[e].wave, port.data) then
    error "used return carries another wave's sector";
  end;
  ring[e].state := Returned;

  b.valid := true;
  b.entry := e;
  b.slot := s;
  b.data := port.data;
  b.uncontended := quiet;
  for l : lane_t do
    b.lanes[l] := ring[e].lanes[l];

    -- the previous broadcast is still in the top's register, and its count is taken at the next edge
    left := slots[s].due[l];
    if top_broadcast.valid & top_broadcast.slot = s & top_broadcast.lanes[l] & left > 0 then
      left := left - 1;
    end;

    if ring[e].lanes[l] & left = 1 then
      if latency[s][l].valid then
        error "lane completed twice";
      end;
      latency[s][l].valid := true;
      latency[s][l].age := 1;
      latency[s][l].uncontended := quiet;
    end;
  end;
  stage_broadcast := b;
end;

-- coalescer

procedure close_open();
begin
  ring[open_entry].state := Sent;
  request_valid := true;
  request_entry := open_entry;
  open_valid := false;
  undefine open_entry;
end;

procedure allocate();
var e : entry_t;
begin
  e := head;
  if ring[e].state != Free then
    error "entry allocated while in use";
  end;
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

procedure take_lane(l : lane_t; allocates : boolean; straddle : boolean);
var s : slot_t;
begin
  s := issue_slot;
  if allocates then
    allocate();
  end;
  descriptors[l][s].valid := true;
  descriptors[l][s].straddle := straddle;
  descriptors[l][s].low := open_entry;
  descriptors[l][s].arrived := false;
  ring[open_entry].lanes[l] := true;
  slots[s].active[l] := true;
  if straddle then
    slots[s].due[l] := 2;
    high_pending := true;
  else
    slots[s].due[l] := 1;
  end;
end;

procedure coalescer_stage(allocation_ready : boolean; register_free : boolean);
var s : slot_t;
    closes : boolean;
begin
  if !issuing then
    return;
  end;
  s := issue_slot;
  closes := open_valid;

  if high_pending then
    if allocation_ready & register_free then
      allocate();
      ring[open_entry].lanes[0] := true;
      high_pending := false;
    end;
  elsif next_lane = 0 then
    if first_kind = FirstInactive then
      next_lane := 1;
    elsif allocation_ready then
      take_lane(0, true, first_kind = FirstStraddle);
      next_lane := 1;
    end;
  elsif next_lane = 1 then
    if second_kind = SecondInactive | (second_kind = SecondSame & !open_valid) then
      next_lane := 2;
    elsif second_kind = SecondSame then
      take_lane(1, false, false);
      next_lane := 2;
    elsif allocation_ready & (!open_valid | register_free) then
      take_lane(1, true, false);
      next_lane := 2;
    end;
  elsif !open_valid | register_free then
    if open_valid then
      close_open();
    end;
    slots[s].issued := true;
    issuing := false;
    undefine issue_slot;
    undefine first_kind;
    undefine second_kind;
    next_lane := 0;
  end;
end;

startstate
begin
  for e : entry_t do
    undefine ring[e];
    ring[e].state := Free;
    pending[e] := false;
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
    undefine formats[s];
    formats[s].valid := false;
    for l : lane_t do
      undefine elements[l][s];
      elements[l][s].valid := false;
      undefine latency[s][l];
      latency[s][l].valid := false;
    end;
  end;
  for s : slot_t do
    free_slot(s);
  end;
  older := 0;
  undefine port;
  port.valid := false;
  undefine stage_broadcast;
  stage_broadcast.valid := false;
  undefine top_broadcast;
  top_broadcast.valid := false;
  group_valid := false;
  clear_beat(group);
  clear_beat(top_beat);

  issuing := false;
  undefine issue_slot;
  next_lane := 0;
  undefine first_kind;
  undefine second_kind;
  open_valid := false;
  undefine open_entry;
  high_pending := false;
  request_valid := false;
  undefine request_entry;
  undefine format_write;
  format_write_valid := false;

  undefine broadcast;
  broadcast.valid := false;
  for l : lane_t do
    undefine park_write[l];
    park_write[l].valid := false;
    undefine merging[l];
    merging[l].valid := false;
  end;
  clear_beat(part_beat);
  clear_beat(unpack_beat);
  release_valid := false;
  undefine release_slot;
end;

-- one clock edge: return (entry, or RING for none), l1_req_ready and a header

ruleset returned : 0..RING; l1_ready : boolean; header : 0..9 do
  rule "edge"
    (returned = RING | pending[returned])
    & (header = 0 | (!issuing & busy_slots() < SLOTS))
    & (SECOND_LANE | header = 0 | header = 1 | header = 4 | header = 7)
  ==>
  var allocation_ready : boolean;
      register_free : boolean;
      s : slot_t;
      retire : boolean;
      quiet : boolean;
  begin
    allocation_ready := can_allocate();
    retire := ring[tail].state = Returned;
    quiet := block_quiet() & busy_slots() = 1;

    for s2 : slot_t do
      for l : lane_t do
        if latency[s2][l].valid then
          if latency[s2][l].age = CONTENDED_EDGES then
            error "contended return later than its bound";
          end;
          latency[s2][l].age := latency[s2][l].age + 1;
        end;
      end;
    end;

    if release_valid then
      free_slot(release_slot);
      release_valid := false;
      undefine release_slot;
    end;

    -- partition and writeback, last stage first
    pins_stage();
    unpack_stage();
    for l : lane_t do
      merge_stage(l);
    end;
    for l : lane_t do
      lane_stage(l);
    end;

    if format_write_valid then
      formats[format_write.slot].valid := true;
      formats[format_write.slot].wave := format_write;
    end;
    undefine format_write;
    format_write_valid := false;

    -- tracker
    scheduler_stage();
    broadcast_stage();
    lookup_stage(quiet);

    if retire then
      undefine ring[tail];
      ring[tail].state := Free;
      tail := next_entry(tail);
      used := used - 1;
    end;

    -- L1
    register_free := !request_valid | l1_ready;
    if request_valid & l1_ready then
      pending[request_entry] := true;
      request_valid := false;
      undefine request_entry;
    end;
    undefine port;
    port.valid := false;
    if returned != RING then
      pending[returned] := false;
      port.valid := true;
      port.entry := returned;
      port.wrap := ring[returned].wrap;
      port.data := ring[returned].wave;
    end;

    coalescer_stage(allocation_ready, register_free);

    -- header
    if header != 0 then
      s := 0;
      if slots[0].busy then
        s := 1;
      end;
      slots[s].busy := true;
      slots[s].parity := !slots[s].parity;
      slots[s].issued := false;
      slots[s].finishing := false;
      if slots[(s + 1) % SLOTS].busy then
        older := (s + 1) % SLOTS;
      else
        older := s;
      end;
      issuing := true;
      issue_slot := s;
      next_lane := 0;
      switch (header - 1) / 3
        case 0: first_kind := FirstInactive;
        case 1: first_kind := FirstWhole;
        else first_kind := FirstStraddle;
      end;
      switch (header - 1) % 3
        case 0: second_kind := SecondInactive;
        case 1: second_kind := SecondNew;
        else second_kind := SecondSame;
      end;
      format_write.slot := s;
      format_write.parity := slots[s].parity;
      format_write_valid := true;
    end;
  end;
end;

invariant "ring occupancy matches the pointers"
  forall e : entry_t do
    (ring[e].state != Free) = ((e + RING - tail) % RING < used)
  end
  & (head = (tail + used) % RING);

invariant "an entry and its park slot belong to one wave"
  forall e : entry_t do
    forall l : lane_t do
      (park[l][e].valid & ring[e].state != Free)
        -> same_wave(park[l][e].wave, ring[e].wave)
    end
  end;

liveness "every wave finishes"
  forall s : slot_t do !slots[s].busy end;
