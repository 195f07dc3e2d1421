const
  LANES: 2;
  SLOTS: 2;
  IDS: 4;
  LATE_WINDOW: 2;
  QUEUE: 4;
  DISABLE_LANES: 0;
  SPLIT_DOMAINS: true;
  REENABLE: true;

  -- design choices that the failing runs switch off
  ID_GUARD: true;
  RELEASE_ON_ACK: true;
  CROSSING_ACK: true;

type
  Lane: scalarset(LANES);
  Slot: scalarset(SLOTS);
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Unsettled: 0..SLOTS+2;

  -- a trigger ID is kept as its distance back from the ID that the next
  -- trigger will take, (N - ID) mod IDS. Every trigger sampled adds one to
  -- every distance, so the model needs no absolute ID counter.
  Age: 0..IDS-1;
  -- IDS marks a slot lane written by two fragments
  Content: 0..IDS;

  LaneRx: record
    enabled: boolean;
    disabled_once: boolean;
    in_fragment: boolean;
    abort_pending: boolean;
  end;

  DecoderState: enum { D_IDLE, D_RECEIVE, D_SKIP };
  Decoder: record
    state: DecoderState;
    age: Age;
    slot: Slot;
  end;

  -- one message at a time in each direction
  Closure: record
    valid: boolean;
    slot: Slot;
  end;

  RequestKind: enum { Q_DONE, Q_ABORTED, Q_CLOSE_ACK };
  Request: record
    valid: boolean;
    kind: RequestKind;
    slot: Slot;
  end;

  Entry: record
    age: Age;
    mask: array[Lane] of boolean;
    has_slot: boolean;
    slot: Slot;
    timed_out: boolean;
  end;

  SlotState: enum { S_FREE, S_OWNED, S_RELEASING };
  -- L_DEAD: abandoned, or disabled in the core domain before a fragment came
  LaneStatus: enum { L_EMPTY, L_RECEIVE, L_DONE, L_CLOSING, L_DEAD };
  SlotEntry: record
    state: SlotState;
    owner: Age;
    lane: array[Lane] of LaneStatus;
    content: array[Lane] of Content;
  end;

var
  lane_rx: array[Lane] of LaneRx;
  decoder: array[Lane] of Decoder;
  to_decoder: array[Lane] of Closure;
  to_aligner: array[Lane] of Request;

  core_enable: array[Lane] of boolean;
  core_disabled_once: array[Lane] of boolean;
  queue: array[QueueIndex] of Entry;
  queue_count: QueueCount;
  slot: array[Slot] of SlotEntry;

  -- ghost state for the order and accounting checks
  entered: array[QueueIndex] of Age;
  entered_count: QueueCount;
  unsettled: array[Lane] of Unsettled;

-- IDs

function older(a: Age): Age;
begin
  return (a + 1) % IDS;
end;

procedure trigger_sampled();
begin
  for i: QueueIndex do
    if i < queue_count then
      queue[i].age := older(queue[i].age);
      entered[i] := older(entered[i]);
    end;
  end;
  for s: Slot do
    if slot[s].state != S_FREE then
      slot[s].owner := older(slot[s].owner);
      for l: Lane do
        if !isundefined(slot[s].content[l]) then
          if slot[s].content[l] < IDS then
            slot[s].content[l] := older(slot[s].content[l]);
          end;
        end;
      end;
    end;
  end;
  for l: Lane do
    if decoder[l].state = D_RECEIVE then
      decoder[l].age := older(decoder[l].age);
    end;
  end;
end;

function outstanding(a: Age): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].age = a then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- channels

function request_free(l: Lane): boolean;
begin
  return !to_aligner[l].valid;
end;

procedure request_send(l: Lane; k: RequestKind; s: Slot);
begin
  assert !to_aligner[l].valid "decoder to aligner message overwritten";
  to_aligner[l].valid := true;
  to_aligner[l].kind := k;
  to_aligner[l].slot := s;
end;

procedure request_clear(l: Lane);
begin
  to_aligner[l].valid := false;
  undefine to_aligner[l].kind;
  undefine to_aligner[l].slot;
end;

procedure close_send(l: Lane; s: Slot);
begin
  assert !to_decoder[l].valid "closure overwritten";
  to_decoder[l].valid := true;
  to_decoder[l].slot := s;
end;

procedure close_clear(l: Lane);
begin
  to_decoder[l].valid := false;
  undefine to_decoder[l].slot;
end;

procedure settle(l: Lane);
begin
  assert unsettled[l] > 0 "fragment counted twice";
  unsettled[l] := unsettled[l] - 1;
end;

procedure decoder_idle(l: Lane);
begin
  decoder[l].state := D_IDLE;
  undefine decoder[l].age;
  undefine decoder[l].slot;
end;

-- aligner tables

-- a trigger without a slot is ready at once
function head_ready(): boolean;
begin
  if queue[0].timed_out | !queue[0].has_slot then
    return true;
  end;
  for l: Lane do
    if queue[0].mask[l] then
      if slot[queue[0].slot].lane[l] != L_DONE & slot[queue[0].slot].lane[l] != L_DEAD then
        return false;
      end;
    end;
  end;
  return true;
end;

-- a lane still receiving the oldest trigger's fragment needs a closure
function closures_free(): boolean;
begin
  if queue[0].has_slot then
    for l: Lane do
      if slot[queue[0].slot].lane[l] = L_RECEIVE & to_decoder[l].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure free_slot(s: Slot);
begin
  slot[s].state := S_FREE;
  undefine slot[s].owner;
  for l: Lane do
    slot[s].lane[l] := L_EMPTY;
    undefine slot[s].content[l];
  end;
end;

function trigger_blocked(): boolean;
begin
  return queue_count = QUEUE | (ID_GUARD & outstanding(0) > 0);
end;

procedure enter_trigger(take_slot: boolean; s: Slot);
var n: QueueCount;
begin
  trigger_sampled();

  n := queue_count;
  queue[n].age := 1;
  queue[n].timed_out := false;
  for l: Lane do
    queue[n].mask[l] := lane_rx[l].enabled;
  end;
  queue[n].has_slot := take_slot;
  if take_slot then
    queue[n].slot := s;
    slot[s].state := S_OWNED;
    slot[s].owner := 1;
    for l: Lane do
      if !core_enable[l] then
        slot[s].lane[l] := L_DEAD;
      end;
    end;
  end;
  queue_count := n + 1;

  entered[entered_count] := 1;
  entered_count := entered_count + 1;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE-2 do
    queue[i] := queue[i + 1];
    if isundefined(entered[i + 1]) then
      undefine entered[i];
    else
      entered[i] := entered[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  undefine entered[QUEUE - 1];
  queue_count := queue_count - 1;
  entered_count := entered_count - 1;
end;

startstate
begin
  for l: Lane do
    lane_rx[l].enabled := true;
    lane_rx[l].disabled_once := false;
    lane_rx[l].in_fragment := false;
    lane_rx[l].abort_pending := false;
    decoder_idle(l);
    close_clear(l);
    request_clear(l);
    core_enable[l] := true;
    core_disabled_once[l] := false;
    unsettled[l] := 0;
  end;
  queue_count := 0;
  undefine queue;
  entered_count := 0;
  undefine entered;
  for s: Slot do
    free_slot(s);
  end;
end;

-- triggers

ruleset s: Slot do
  rule "trigger takes a slot"
    !trigger_blocked() & slot[s].state = S_FREE
  ==>
  begin
    enter_trigger(true, s);
  end;
end;

rule "trigger finds no free slot"
  !trigger_blocked() & !(exists s: Slot do slot[s].state = S_FREE end)
==>
var none: Slot;
begin
  cover "trigger without a slot while a slot waits for acknowledgements"
    exists s: Slot do slot[s].state = S_RELEASING end;
  undefine none;
  enter_trigger(false, none);
end;

rule "trigger lost"
  trigger_blocked()
==>
begin
  cover "trigger lost with the order queue full" queue_count = QUEUE;
  cover "trigger lost with its ID outstanding" queue_count < QUEUE;
  trigger_sampled();
end;

-- every trigger has the same timeout, so timeouts run out in arrival order
ruleset i: QueueIndex do
  rule "timeout"
    i < queue_count & !queue[i].timed_out & (i = 0 | queue[i - 1].timed_out)
  ==>
  begin
    queue[i].timed_out := true;
  end;
end;

-- lane enables

function may_disable(l: Lane): boolean;
var n: 0..LANES;
begin
  if lane_rx[l].disabled_once | core_disabled_once[l] then
    return true;
  end;
  n := 0;
  for m: Lane do
    if lane_rx[m].disabled_once | core_disabled_once[m] then
      n := n + 1;
    end;
  end;
  return n < DISABLE_LANES;
end;

procedure bunch_disable(l: Lane);
begin
  lane_rx[l].enabled := false;
  lane_rx[l].disabled_once := true;
  if lane_rx[l].in_fragment then
    lane_rx[l].in_fragment := false;
    lane_rx[l].abort_pending := true;
  end;
end;

-- the decoder drops its fragment at once, unless it is already closed
procedure core_disable(l: Lane);
var s: Slot;
begin
  core_enable[l] := false;
  core_disabled_once[l] := true;
  for t: Slot do
    if slot[t].state = S_OWNED & slot[t].lane[l] = L_EMPTY then
      slot[t].lane[l] := L_DEAD;
    end;
  end;
  if decoder[l].state = D_RECEIVE then
    s := decoder[l].slot;
    if slot[s].lane[l] = L_RECEIVE then
      slot[s].lane[l] := L_DEAD;
      settle(l);
    end;
    decoder[l].state := D_SKIP;
    undefine decoder[l].age;
    undefine decoder[l].slot;
  end;
end;

ruleset l: Lane do
  rule "lane disabled in the bunch domain"
    SPLIT_DOMAINS & lane_rx[l].enabled & !lane_rx[l].disabled_once & may_disable(l)
  ==>
  begin
    bunch_disable(l);
  end;

  rule "lane enabled in the bunch domain"
    SPLIT_DOMAINS & REENABLE & !lane_rx[l].enabled
  ==>
  begin
    lane_rx[l].enabled := true;
  end;

  rule "lane disabled in the core domain"
    SPLIT_DOMAINS & core_enable[l] & !core_disabled_once[l] & may_disable(l)
  ==>
  begin
    core_disable(l);
  end;

  rule "lane enabled in the core domain"
    SPLIT_DOMAINS & REENABLE & !core_enable[l]
  ==>
  begin
    core_enable[l] := true;
  end;

  rule "lane disabled"
    !SPLIT_DOMAINS & lane_rx[l].enabled & !lane_rx[l].disabled_once & may_disable(l)
  ==>
  begin
    bunch_disable(l);
    core_disable(l);
  end;

  rule "lane enabled"
    !SPLIT_DOMAINS & REENABLE & !lane_rx[l].enabled
  ==>
  begin
    lane_rx[l].enabled := true;
    core_enable[l] := true;
  end;
end;

-- lane words into the decoder

ruleset l: Lane; a: Age do
  rule "header"
    lane_rx[l].enabled & !lane_rx[l].in_fragment & !lane_rx[l].abort_pending
    & decoder[l].state = D_IDLE
  ==>
  var e: QueueIndex;
      s: Slot;
  begin
    lane_rx[l].in_fragment := true;
    unsettled[l] := unsettled[l] + 1;

    if outstanding(a) > 1 then
      error "header matches two outstanding triggers";
    end;

    -- the check reads the aligner's tables in one cycle
    for i: QueueIndex do
      if i < queue_count then
        if queue[i].age = a then
          e := i;
        end;
      end;
    end;

    if !core_enable[l] then
      -- aborted
    elsif isundefined(e) then
      if a >= 1 & a <= LATE_WINDOW then
        cover "header of a trigger that has left" true;
      else
        cover "header outside the late window" true;
      end;
    elsif !queue[e].has_slot then
      cover "header of a trigger without a slot" true;
    elsif queue[e].timed_out then
      cover "header of a timed-out trigger" true;
    elsif !queue[e].mask[l] then
      -- mismatched
    elsif slot[queue[e].slot].lane[l] != L_EMPTY then
      cover "second header from a lane" true;
    else
      s := queue[e].slot;
      slot[s].lane[l] := L_RECEIVE;
      decoder[l].state := D_RECEIVE;
      decoder[l].age := a;
      decoder[l].slot := s;
    end;

    if decoder[l].state = D_IDLE then
      settle(l);
      decoder[l].state := D_SKIP;
    end;
  end;
end;

ruleset l: Lane do
  rule "data word written"
    lane_rx[l].enabled & lane_rx[l].in_fragment & decoder[l].state = D_RECEIVE
    & request_free(l)
  ==>
  var s: Slot;
  begin
    lane_rx[l].in_fragment := false;
    s := decoder[l].slot;
    assert slot[s].state != S_FREE "decoder writes into a free slot";
    assert slot[s].owner = decoder[l].age "decoder writes into a slot owned by another trigger";
    assert slot[s].lane[l] = L_RECEIVE | slot[s].lane[l] = L_CLOSING
      "decoder writes into a slot lane that is not receiving";
    if isundefined(slot[s].content[l]) then
      slot[s].content[l] := decoder[l].age;
    elsif slot[s].content[l] != decoder[l].age then
      slot[s].content[l] := IDS;
    end;
    cover "closed fragment writes before its closure arrives" slot[s].lane[l] = L_CLOSING;
    request_send(l, Q_DONE, s);
    decoder_idle(l);
  end;

  rule "data word skipped"
    lane_rx[l].enabled & lane_rx[l].in_fragment & decoder[l].state = D_SKIP
  ==>
  begin
    lane_rx[l].in_fragment := false;
    decoder_idle(l);
  end;

  rule "abort marker in a fragment"
    lane_rx[l].abort_pending & decoder[l].state = D_RECEIVE & request_free(l)
  ==>
  begin
    lane_rx[l].abort_pending := false;
    request_send(l, Q_ABORTED, decoder[l].slot);
    decoder_idle(l);
  end;

  rule "abort marker in a dropped fragment"
    lane_rx[l].abort_pending & decoder[l].state = D_SKIP
  ==>
  begin
    lane_rx[l].abort_pending := false;
    decoder_idle(l);
  end;

  rule "error: data word outside a fragment"
    lane_rx[l].enabled & lane_rx[l].in_fragment & decoder[l].state = D_IDLE
  ==>
  begin
    error "decoder outside a fragment receives a data word";
  end;

  rule "error: abort marker outside a fragment"
    lane_rx[l].abort_pending & decoder[l].state = D_IDLE
  ==>
  begin
    error "decoder outside a fragment receives an abort marker";
  end;

  rule "error: header inside a fragment"
    lane_rx[l].enabled & !lane_rx[l].in_fragment & !lane_rx[l].abort_pending
    & decoder[l].state != D_IDLE
  ==>
  begin
    error "decoder inside a fragment receives a header";
  end;
end;

-- closures into the decoder

ruleset l: Lane do
  rule "decoder closed"
    to_decoder[l].valid & request_free(l)
    & decoder[l].state = D_RECEIVE & to_decoder[l].slot = decoder[l].slot
  ==>
  begin
    request_send(l, Q_CLOSE_ACK, decoder[l].slot);
    close_clear(l);
    decoder[l].state := D_SKIP;
    undefine decoder[l].age;
    undefine decoder[l].slot;
  end;

  -- the fragment ended before the closure arrived
  rule "decoder acknowledges a crossed closure"
    to_decoder[l].valid & request_free(l)
    & !(decoder[l].state = D_RECEIVE & to_decoder[l].slot = decoder[l].slot)
  ==>
  begin
    if !CROSSING_ACK then
      error "decoder receives a closure outside the fragment it names";
    end;
    request_send(l, Q_CLOSE_ACK, to_decoder[l].slot);
    close_clear(l);
  end;
end;

-- decoder messages into the aligner

ruleset l: Lane do
  rule "aligner notes a complete fragment"
    to_aligner[l].valid & to_aligner[l].kind = Q_DONE
  ==>
  var s: Slot;
  begin
    s := to_aligner[l].slot;
    request_clear(l);
    if slot[s].lane[l] = L_RECEIVE then
      slot[s].lane[l] := L_DONE;
    elsif slot[s].lane[l] = L_CLOSING then
      -- crossed with the closure, the acknowledgement follows
      cover "completion crossed with a closure" true;
    else
      error "aligner receives a completion for a slot lane that is not receiving";
    end;
  end;

  rule "aligner notes an abandoned fragment"
    to_aligner[l].valid & to_aligner[l].kind = Q_ABORTED
  ==>
  var s: Slot;
  begin
    s := to_aligner[l].slot;
    request_clear(l);
    if slot[s].lane[l] = L_RECEIVE then
      slot[s].lane[l] := L_DEAD;
      settle(l);
    elsif slot[s].lane[l] = L_CLOSING then
      -- crossed with the closure, already counted as late
    else
      error "aligner receives an abort for a slot lane that is not receiving";
    end;
  end;

  rule "aligner takes a closure acknowledgement"
    to_aligner[l].valid & to_aligner[l].kind = Q_CLOSE_ACK
  ==>
  var s: Slot;
  begin
    s := to_aligner[l].slot;
    request_clear(l);
    if !RELEASE_ON_ACK then
      -- the slot was freed when its trigger was streamed
    elsif slot[s].lane[l] = L_CLOSING then
      slot[s].lane[l] := L_EMPTY;
      undefine slot[s].content[l];
      if slot[s].state = S_RELEASING
         & !(exists m: Lane do slot[s].lane[m] = L_CLOSING end) then
        free_slot(s);
      end;
    else
      error "aligner receives an acknowledgement for a slot lane that it did not close";
    end;
  end;
end;

-- streaming of the oldest trigger

rule "oldest trigger streamed"
  queue_count > 0 & head_ready() & closures_free()
==>
var s: Slot;
    closing: boolean;
begin
  assert entered_count > 0 & entered[0] = queue[0].age "frame out of trigger order";

  if queue[0].has_slot then
    s := queue[0].slot;
    assert slot[s].state = S_OWNED & slot[s].owner = queue[0].age
      "streamed trigger does not own its slot";
    closing := false;
    for l: Lane do
      switch slot[s].lane[l]
      case L_DONE:
        assert queue[0].mask[l] "frame holds a lane outside the trigger's mask";
        assert slot[s].content[l] = queue[0].age "frame holds a fragment of another trigger";
        settle(l);
        slot[s].lane[l] := L_EMPTY;
      case L_RECEIVE:
        -- closed and counted as late
        cover "fragment closed" true;
        settle(l);
        close_send(l, s);
        slot[s].lane[l] := L_CLOSING;
        closing := true;
      else
        slot[s].lane[l] := L_EMPTY;
      end;
      if slot[s].lane[l] != L_CLOSING then
        undefine slot[s].content[l];
      end;
    end;
    if closing & RELEASE_ON_ACK then
      slot[s].state := S_RELEASING;
    else
      free_slot(s);
    end;
  end;

  queue_pop();
end;

-- properties

invariant "a slot belongs to at most one trigger"
  forall i: QueueIndex do
    i < queue_count & queue[i].has_slot ->
      slot[queue[i].slot].state = S_OWNED
      & slot[queue[i].slot].owner = queue[i].age
      & forall j: QueueIndex do
          j < queue_count & j != i & queue[j].has_slot -> queue[j].slot != queue[i].slot
        end
  end;

invariant "an owned slot has its trigger in the order queue"
  forall s: Slot do
    slot[s].state = S_OWNED ->
      exists i: QueueIndex do
        i < queue_count & queue[i].has_slot & queue[i].slot = s
      end
  end;

invariant "a receiving decoder holds a slot lane of the trigger it was accepted for"
  forall l: Lane do
    decoder[l].state = D_RECEIVE ->
      slot[decoder[l].slot].state != S_FREE
      & slot[decoder[l].slot].owner = decoder[l].age
      & (slot[decoder[l].slot].lane[l] = L_RECEIVE
         | slot[decoder[l].slot].lane[l] = L_CLOSING)
  end;

invariant "a slot lane holds only its own trigger's fragment"
  forall s: Slot do
    forall l: Lane do
      slot[s].state != S_FREE & !isundefined(slot[s].content[l])
        -> slot[s].content[l] = slot[s].owner
    end
  end;

invariant "every fragment is counted once"
  forall l: Lane do
    (!lane_rx[l].in_fragment & !lane_rx[l].abort_pending & decoder[l].state = D_IDLE
     & !to_aligner[l].valid & !to_decoder[l].valid
     & forall s: Slot do
         slot[s].lane[l] != L_RECEIVE & slot[s].lane[l] != L_DONE
       end)
    -> unsettled[l] = 0
  end;

cover "abort crossed with a closure"
  DISABLE_LANES = 0
  | exists l: Lane do
      to_aligner[l].valid & to_aligner[l].kind = Q_ABORTED
      & slot[to_aligner[l].slot].lane[l] = L_CLOSING
    end;

cover "lane dead for a trigger still in the queue"
  DISABLE_LANES = 0
  | exists i: QueueIndex do
      i < queue_count & queue[i].has_slot
      & exists l: Lane do
          queue[i].mask[l] & slot[queue[i].slot].lane[l] = L_DEAD
        end
    end;

cover "trigger without any lane in its mask"
  DISABLE_LANES < LANES
  | exists i: QueueIndex do
      i < queue_count & forall l: Lane do !queue[i].mask[l] end
    end;

cover "ID of a closing slot taken again"
  exists s: Slot do
    slot[s].state = S_RELEASING & outstanding(slot[s].owner) > 0
  end;

liveness "every outstanding trigger gets its frame and every slot is freed"
  queue_count = 0 & forall s: Slot do slot[s].state = S_FREE end;
