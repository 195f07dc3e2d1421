const
  ADDRS: 2;
  MAP_BITS: 2;
  TAGS: 4;

  -- design choices that the failing runs switch off
  BYPASS: true;
  SWAP_WAITS_FOR_PIPELINE: true;
  SWAP_WAITS_FOR_DRAIN: true;
  SWAP_WAITS_FOR_HEAD: true;

type
  Bank: 0..1;
  Addr: 0..ADDRS-1;
  Count: 0..ADDRS;
  MapValue: 0..(1 << MAP_BITS) - 1;
  -- a trigger tag is kept relative to the trigger that the encoder expects
  -- next, which is always tag 0. Every END taken subtracts one from every
  -- tag, so the model needs no absolute trigger counter.
  Tag: 0..TAGS-1;
  Phase: 0..1;

  -- the occupancy bit is set when the map is taken, the data when it is written
  Word: record
    occupied: boolean;
    data: MapValue;
    -- ghost: trigger whose maps formed the word
    tag: Tag;
  end;

  Stage: record
    valid: boolean;
    bank: Bank;
    addr: Addr;
    map: MapValue;
    read: boolean;
    data: MapValue;
    tag: Tag;
  end;

  -- write data register, kept one cycle after the write for the bypass
  LastWrite: record
    valid: boolean;
    addr: Addr;
    data: MapValue;
  end;

  DrainState: enum { DR_IDLE, DR_MAPS, DR_END };
  BeatKind: enum { B_HEAD, B_MAP, B_END };
  Beat: record
    valid: boolean;
    kind: BeatKind;
    tag: Tag;
    count: Count;
    addr: Addr;
    data: MapValue;
    -- ghost: the OR of the maps sent for the region
    expected: MapValue;
  end;

  Info: record
    valid: boolean;
    tag: Tag;
    count: Count;
  end;

  OfferKind: enum { O_NONE, O_MAP, O_CLOSE };

var
  phase: Phase;
  bank: array[Bank] of array[Addr] of Word;
  fill: Bank;
  drain: Bank;

  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  last_write: LastWrite;

  info: Info;
  drain_state: DrainState;
  drain_tag: Tag;
  drain_read: Beat;
  out: Beat;

  -- aligner side
  send_tag: Tag;

  -- ghost copy and encoder-side checks
  sent: array[Bank] of array[Addr] of MapValue;
  maps_left: Count;
  in_trigger: boolean;
  last_addr: Addr;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.bank;
  undefine s.addr;
  undefine s.map;
  undefine s.read;
  undefine s.data;
  undefine s.tag;
end;

procedure clear_beat(var b: Beat);
begin
  b.valid := false;
  undefine b.kind;
  undefine b.tag;
  undefine b.count;
  undefine b.addr;
  undefine b.data;
  undefine b.expected;
end;

procedure clear_word(var w: Word);
begin
  w.occupied := false;
  undefine w.data;
  undefine w.tag;
end;

function pipeline_empty(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid;
end;

function occupied_count(b: Bank): Count;
var n: Count;
begin
  n := 0;
  for a: Addr do
    if bank[b][a].occupied then
      n := n + 1;
    end;
  end;
  return n;
end;

function swap_allowed(): boolean;
begin
  return (!SWAP_WAITS_FOR_PIPELINE | pipeline_empty())
       & (!SWAP_WAITS_FOR_DRAIN | occupied_count(drain) = 0)
       & (!SWAP_WAITS_FOR_HEAD | !info.valid);
end;

function bor(x: MapValue; y: MapValue): MapValue;
var r: MapValue;
begin
  r := 0;
  for i: 0..MAP_BITS-1 do
    if (x >> i) % 2 = 1 | (y >> i) % 2 = 1 then
      r := r + (1 << i);
    end;
  end;
  return r;
end;

procedure shift_tag(var t: Tag);
begin
  if !isundefined(t) then
    t := (t + TAGS - 1) % TAGS;
  end;
end;

procedure trigger_drained();
begin
  for b: Bank do
    for a: Addr do
      shift_tag(bank[b][a].tag);
    end;
  end;
  shift_tag(s1.tag);
  shift_tag(s2.tag);
  shift_tag(s3.tag);
  shift_tag(s4.tag);
  shift_tag(info.tag);
  shift_tag(drain_tag);
  shift_tag(drain_read.tag);
  shift_tag(out.tag);
  shift_tag(send_tag);
end;

-- encoder side of the drain stream

procedure take_beat();
var ended: boolean;
begin
  switch out.kind
  case B_HEAD:
    cover "trigger without maps" out.count = 0;
    assert !in_trigger "HEAD before the previous END";
    assert out.tag = 0 "trigger drained out of order";
    in_trigger := true;
    maps_left := out.count;
    undefine last_addr;
  case B_MAP:
    assert in_trigger "map outside a trigger";
    assert out.tag = 0 "map of another trigger in the drain";
    assert maps_left > 0 "more maps than the HEAD count";
    assert isundefined(last_addr) | out.addr > last_addr "maps out of address order";
    assert out.expected != 0 "map drained for a region that was not sent";
    assert out.data = out.expected "drained map differs from the OR of the maps sent";
    maps_left := maps_left - 1;
    last_addr := out.addr;
  case B_END:
    assert in_trigger & out.tag = 0 "END out of order";
    assert maps_left = 0 "fewer maps than the HEAD count";
    in_trigger := false;
    undefine maps_left;
    undefine last_addr;
  end;

  ended := out.kind = B_END;
  clear_beat(out);
  if ended then
    trigger_drained();
  end;
end;

-- one core clock cycle

procedure cycle(offer: OfferKind; a: Addr; m: MapValue; ready: boolean);
var merged: MapValue;
    base: MapValue;
    bypass: boolean;
    written: LastWrite;
    next_s2: Stage;
    next_s4: Stage;
    take_map: boolean;
    take_close: boolean;
    low: Addr;
    found: boolean;
begin
  take_map := offer = O_MAP & phase = 0;
  take_close := offer = O_CLOSE & swap_allowed();

  cover "closing beat held" offer = O_CLOSE & !take_close;
  cover "encoder stalls a map" !ready & out.valid & out.kind = B_MAP;

  -- encoder
  if ready & out.valid then
    take_beat();
  end;

  -- merge, cycle 3
  clear_stage(next_s4);
  if s3.valid then
    assert phase = 1 "merge on an even cycle";
    bypass := false;
    if BYPASS & last_write.valid then
      bypass := last_write.addr = s3.addr;
    end;
    if bypass then
      cover "bypass of the write in flight" true;
      base := last_write.data;
    elsif !s3.read then
      cover "map written without a read" true;
      base := 0;
    else
      -- a word not yet written holds another trigger's data
      assert !isundefined(s3.data) "merge with a word that is not yet written";
      base := s3.data;
    end;
    merged := bor(base, s3.map);
    next_s4 := s3;
    next_s4.data := merged;
    undefine next_s4.read;
  end;

  -- write, cycle 4
  written.valid := false;
  undefine written.addr;
  undefine written.data;
  if s4.valid then
    assert phase = 0 "write on an odd cycle";
    assert s4.bank != drain "write into the drain bank";
    if !isundefined(bank[s4.bank][s4.addr].tag) then
      assert bank[s4.bank][s4.addr].tag = s4.tag "maps of two triggers merged into one word";
    end;
    bank[s4.bank][s4.addr].occupied := true;
    bank[s4.bank][s4.addr].data := s4.data;
    bank[s4.bank][s4.addr].tag := s4.tag;
    written.valid := true;
    written.addr := s4.addr;
    written.data := s4.data;
  end;

  -- address and read, cycle 1
  clear_stage(next_s2);
  if s1.valid then
    assert phase = 1 "read on an even cycle";
    assert s1.bank != drain "read of the drain bank by the pipeline";
    next_s2 := s1;
    if s1.read & !isundefined(bank[s1.bank][s1.addr].data) then
      next_s2.data := bank[s1.bank][s1.addr].data;
      assert bank[s1.bank][s1.addr].tag = s1.tag "maps of two triggers merged into one word";
    end;
  end;

  -- read data registered, cycle 2
  s4 := next_s4;
  s3 := s2;
  s2 := next_s2;
  last_write := written;

  -- map taken and occupancy looked up, cycle 0
  clear_stage(s1);
  if take_map then
    s1.valid := true;
    s1.bank := fill;
    s1.addr := a;
    s1.map := m;
    s1.tag := send_tag;
    s1.read := bank[fill][a].occupied;
    bank[fill][a].occupied := true;
    sent[fill][a] := bor(sent[fill][a], m);
  end;

  -- drain: read data to the output register
  if drain_read.valid then
    assert !out.valid "drain output overwritten";
    out := drain_read;
    clear_beat(drain_read);
  end;

  -- drain: next step
  switch drain_state
  case DR_IDLE:
    if info.valid & !out.valid then
      out.valid := true;
      out.kind := B_HEAD;
      out.tag := info.tag;
      out.count := info.count;
      drain_tag := info.tag;
      if info.count = 0 then
        drain_state := DR_END;
      else
        drain_state := DR_MAPS;
      end;
      info.valid := false;
      undefine info.tag;
      undefine info.count;
    end;
  case DR_MAPS:
    if !out.valid & !drain_read.valid then
      found := false;
      for b: Addr do
        if !found & bank[drain][b].occupied then
          found := true;
          low := b;
        end;
      end;
      assert found "drain finds no occupied word before its last";
      assert !isundefined(bank[drain][low].data) "drain reads a word that is not yet written";
      assert bank[drain][low].tag = drain_tag "map of another trigger in the drain bank";
      drain_read.valid := true;
      drain_read.kind := B_MAP;
      drain_read.tag := drain_tag;
      drain_read.addr := low;
      drain_read.data := bank[drain][low].data;
      drain_read.expected := sent[drain][low];
      sent[drain][low] := 0;
      clear_word(bank[drain][low]);
      -- the last read ends the trigger, so a swap after it cannot add words
      if occupied_count(drain) = 0 then
        drain_state := DR_END;
      end;
    end;
  case DR_END:
    if !out.valid & !drain_read.valid then
      out.valid := true;
      out.kind := B_END;
      out.tag := drain_tag;
      drain_state := DR_IDLE;
      undefine drain_tag;
    end;
  end;

  -- closing beat and swap
  if take_close then
    cover "swap while the drain ends the previous trigger"
      drain_state = DR_END | drain_read.valid | out.valid;
    info.valid := true;
    info.tag := send_tag;
    info.count := occupied_count(fill);
    send_tag := (send_tag + 1) % TAGS;
    drain := fill;
    fill := 1 - fill;
    for b: Addr do
      sent[fill][b] := 0;
    end;
  end;

  phase := 1 - phase;
end;

startstate
begin
  phase := 0;
  for b: Bank do
    for a: Addr do
      clear_word(bank[b][a]);
      sent[b][a] := 0;
    end;
  end;
  fill := 0;
  drain := 1;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  last_write.valid := false;
  undefine last_write.addr;
  undefine last_write.data;
  info.valid := false;
  undefine info.tag;
  undefine info.count;
  drain_state := DR_IDLE;
  undefine drain_tag;
  clear_beat(drain_read);
  clear_beat(out);
  send_tag := 0;
  undefine maps_left;
  in_trigger := false;
  undefine last_addr;
end;

ruleset ready: boolean do
  rule "cycle without a beat"
    true
  ==>
  var any_addr: Addr;
      any_map: MapValue;
  begin
    undefine any_addr;
    undefine any_map;
    cycle(O_NONE, any_addr, any_map, ready);
  end;

  rule "cycle with a closing beat"
    true
  ==>
  var any_addr: Addr;
      any_map: MapValue;
  begin
    undefine any_addr;
    undefine any_map;
    cycle(O_CLOSE, any_addr, any_map, ready);
  end;
end;

-- maps 01 and 10 only, 11 arises from the merge
ruleset ready: boolean; a: Addr; m: 1..2 do
  rule "cycle with a map beat"
    true
  ==>
  begin
    cycle(O_MAP, a, m, ready);
  end;
end;

invariant "the fill and drain banks differ"
  fill != drain;

invariant "every occupied word holds the maps sent for it"
  forall b: Bank do
    forall a: Addr do
      bank[b][a].occupied & !isundefined(bank[b][a].data)
        -> bor(bank[b][a].data, sent[b][a]) = sent[b][a]
    end
  end;

liveness "every trigger is drained"
  pipeline_empty() & !info.valid & drain_state = DR_IDLE & !out.valid
  & !drain_read.valid & occupied_count(0) = 0 & occupied_count(1) = 0;
