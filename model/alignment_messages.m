-- SIZES

const
  PARTS: 2;                             -- one link in each partition
  STEPS: 2;
  DEPTH: 3;                             -- deskew buffer entries
  SLOTS: 2;
  EVENTS: 2;                            -- event and crossing numbers wrap here
  ORBIT_EVENTS: 1;                      -- a late link aligns one event later
  SKIP_LEVEL: 2;
  QUEUE: 1;                             -- issues in flight per partition
  DISTURBANCES: 1;                      -- rx resets, core resets and link faults per run
  DATA: true;                           -- false leaves the links without words

type
  part_t: scalarset(PARTS);             -- the partitions are interchangeable
  step_t: 0..STEPS-1;
  slot_t: 0..SLOTS-1;
  event_t: 0..EVENTS-1;
  epoch_t: 0..1;
  ptr_t: 0..2*DEPTH-1;
  index_t: 0..DEPTH-1;
  queue_t: 0..QUEUE;
  queue_index_t: 0..QUEUE-1;

  word_t: record
    event: event_t;
    step: step_t;
    epoch: epoch_t;                     -- realignment the word was written in
  end;

  writer_state_t: enum { W_RESET, W_IDLE, W_STOPPED, W_ARMED, W_ALIGNED, W_FAULT };

  writer_t: record
    state: writer_state_t;
    event: event_t;
    step: step_t;
    epoch: epoch_t;
    marker: event_t;
    wptr: ptr_t;
    req_seen: boolean;
    req_epoch: epoch_t;
    confirm: boolean;
    rx_reset: boolean;                  -- port level
    core_flag: boolean;                 -- core reset caught, not yet seen
  end;

  status_t: record
    aligned: boolean;
    fault: boolean;
    marker: event_t;
  end;

  return_t: record
    valid: boolean;
    word: word_t;
  end;

  reader_side_t: record
    wsync: ptr_t;
    jump: boolean;                      -- write pointer cleared, synchronizer not settled
    rptr: ptr_t;
    rx_flag: boolean;                   -- rx reset caught, not yet seen
    masked: boolean;
    confirm_seen: boolean;              -- resets high
    confirm_low: boolean;               -- confirm seen low since the last acknowledge
    ack: boolean;
    status: status_t;
    issues: queue_t;
    returns: array [queue_index_t] of return_t;
    return_count: queue_t;
  end;

  control_state_t: enum { C_REQ, C_RELEASE, C_WAIT, C_RUN };
  mode_t: enum { M_NONE, M_WRITE, M_SKIP };
  tag_kind_t: enum { T_WRITE, T_SKIP, T_DISCARD };

  tag_t: record
    kind: tag_kind_t;
    slot: slot_t;
    step: step_t;
    event: event_t;
  end;

  slot_state_t: enum { FREE, WRITING, FULL, READING };

  slot_entry_t: record
    state: slot_state_t;
    event: event_t;
    epoch: epoch_t;
    older: boolean;                     -- claimed before the other occupied slot
    bank: array [step_t] of boolean;    -- undefined until written
  end;

var
  writer: array [part_t] of writer_t;
  side: array [part_t] of reader_side_t;
  buffer: array [part_t] of array [index_t] of word_t;

  core_reset: boolean;
  control: control_state_t;
  req: boolean;
  pending: boolean;                     -- realignment cause seen while releasing
  epoch: epoch_t;
  mode: mode_t;
  event: event_t;
  step: step_t;
  claim_slot: slot_t;
  tags: array [queue_index_t] of tag_t;
  tag_count: queue_t;

  slot: array [slot_t] of slot_entry_t;
  read_slot: slot_t;
  reading: boolean;
  read_step: step_t;

  disturbances: 0..DISTURBANCES;        -- left in this run

-- HELPERS

function fill(w: ptr_t; r: ptr_t): 0..2*DEPTH-1;
begin
  return (w + 2*DEPTH - r) % (2*DEPTH);
end;

function link_words(p: part_t): 0..2*DEPTH-1;
begin
  if side[p].masked then
    return 0;
  else
    return fill(side[p].wsync, side[p].rptr);
  end;
end;

procedure clear_buffer(p: part_t);
begin
  for i: index_t do
    undefine buffer[p][i];
  end;
end;

procedure clear_writer_pointers(p: part_t);
begin
  if writer[p].wptr != 0 then
    side[p].jump := true;
  end;
  writer[p].wptr := 0;
end;

procedure disarm_writer(p: part_t);
begin
  undefine writer[p].event;
  undefine writer[p].step;
  undefine writer[p].epoch;
  undefine writer[p].marker;
end;

procedure free_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].event;
  undefine slot[s].epoch;
  undefine slot[s].older;
  undefine slot[s].bank;
  if slot[1-s].state != FREE then
    slot[1-s].older := true;
  end;
end;

procedure start_realign();
var occupied: 0..SLOTS;
begin
  control := C_REQ;
  req := true;
  pending := false;
  epoch := 1 - epoch;
  for p: part_t do
    side[p].rptr := 0;
  end;

  -- drop the events in progress
  for s: slot_t do
    if slot[s].state = WRITING then
      free_slot(s);
    end;
  end;
  for i: queue_index_t do
    if i < tag_count then
      tags[i].kind := T_DISCARD;
      undefine tags[i].slot;
      undefine tags[i].step;
      undefine tags[i].event;
    end;
  end;
  mode := M_NONE;
  undefine event;
  step := 0;

  -- claims restart after the slots still to be read
  occupied := 0;
  for s: slot_t do
    if slot[s].state != FREE then
      occupied := occupied + 1;
    end;
  end;
  claim_slot := (read_slot + occupied) % SLOTS;
end;

procedure copy_status(p: part_t);
begin
  side[p].status.aligned := writer[p].state = W_ALIGNED;
  side[p].status.fault := writer[p].state = W_FAULT;
  if writer[p].state = W_ALIGNED then
    side[p].status.marker := writer[p].marker;
  else
    undefine side[p].status.marker;
  end;
end;

function realign_cause(): boolean;
begin
  return exists p: part_t do side[p].status.fault | side[p].masked end;
end;

procedure reset_core();
begin
  core_reset := true;
  control := C_REQ;
  req := false;
  pending := false;
  mode := M_NONE;
  undefine event;
  step := 0;
  claim_slot := 0;
  tag_count := 0;
  undefine tags;
  for p: part_t do
    side[p].wsync := 0;
    side[p].rptr := 0;
    side[p].masked := false;
    side[p].confirm_seen := true;
    side[p].confirm_low := false;
    side[p].ack := false;
    side[p].status.aligned := false;
    side[p].status.fault := false;
    undefine side[p].status.marker;
    side[p].issues := 0;
    side[p].return_count := 0;
    undefine side[p].returns;
    writer[p].core_flag := true;
    writer[p].req_seen := false;
  end;
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].event;
    undefine slot[s].epoch;
    undefine slot[s].older;
    undefine slot[s].bank;
  end;
  read_slot := 0;
  reading := false;
  read_step := 0;
end;

-- DISTURBANCES

ruleset p: part_t do
  rule "rx reset asserted"
    disturbances > 0 & !writer[p].rx_reset
  ==>
  begin
    disturbances := disturbances - 1;
    writer[p].rx_reset := true;
    writer[p].state := W_RESET;
    writer[p].confirm := false;
    writer[p].req_seen := false;
    undefine writer[p].req_epoch;
    disarm_writer(p);
    clear_writer_pointers(p);
    side[p].rx_flag := true;
  end;

  -- The rx reset lasts two rx cycles at least, longer than the flag takes to reach the read side.
  rule "rx reset released"
    writer[p].rx_reset & !side[p].rx_flag
  ==>
  begin
    writer[p].rx_reset := false;
    if !writer[p].core_flag then
      writer[p].state := W_IDLE;
    end;
  end;

  -- lock loss or an event number mismatch
  rule "link fault"
    disturbances > 0 & writer[p].state = W_ALIGNED
  ==>
  begin
    disturbances := disturbances - 1;
    writer[p].state := W_FAULT;
  end;
endruleset;

rule "core reset"
  disturbances > 0 & !core_reset
==>
begin
  disturbances := disturbances - 1;
  reset_core();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
  for p: part_t do
    side[p].rx_flag := writer[p].rx_reset;
  end;
  start_realign();
end;

-- WRITE SIDES

ruleset p: part_t do
  rule "write side sees core reset"
    writer[p].core_flag
  ==>
  begin
    writer[p].core_flag := false;
    writer[p].confirm := false;
    writer[p].req_seen := false;
    undefine writer[p].req_epoch;
    if !writer[p].rx_reset then
      writer[p].state := W_IDLE;
    end;
    disarm_writer(p);
    clear_writer_pointers(p);
    clear_buffer(p);
  end;

  -- The core reset catch itself clears this synchronizer, ahead of the flag
  -- that disarms the write side.
  rule "realign_req reaches write side"
    writer[p].state != W_RESET & !writer[p].core_flag & writer[p].req_seen != req
  ==>
  begin
    writer[p].req_seen := req;
    writer[p].req_epoch := epoch;
  end;

  -- A low confirm always lasts two rx cycles (reset hold or request
  -- synchronizer), longer than the core needs to sample it.
  rule "write side stops"
    writer[p].req_seen & writer[p].state != W_RESET & writer[p].state != W_STOPPED
    & !side[p].confirm_seen
  ==>
  begin
    writer[p].state := W_STOPPED;
    writer[p].confirm := true;
    disarm_writer(p);
    clear_writer_pointers(p);
    clear_buffer(p);
  end;

  rule "write side arms"
    !writer[p].req_seen & writer[p].state = W_STOPPED
  ==>
  begin
    writer[p].state := W_ARMED;
    writer[p].confirm := false;
    writer[p].epoch := writer[p].req_epoch;
  end;

  -- A link that arms too late for the marker aligns one orbit later.
  ruleset late: boolean do
    rule "link aligns on marker"
      writer[p].state = W_ARMED
    ==>
    begin
      writer[p].state := W_ALIGNED;
      writer[p].marker := (late ? ORBIT_EVENTS : 0);
      writer[p].event := writer[p].marker;
      writer[p].step := 0;
    end;
  endruleset;

  rule "link writes word"
    DATA & writer[p].state = W_ALIGNED
  ==>
  begin
    if fill(writer[p].wptr, side[p].rptr) = DEPTH then
      writer[p].state := W_FAULT;
    else
      buffer[p][writer[p].wptr % DEPTH].event := writer[p].event;
      buffer[p][writer[p].wptr % DEPTH].step := writer[p].step;
      buffer[p][writer[p].wptr % DEPTH].epoch := writer[p].epoch;
      writer[p].wptr := (writer[p].wptr + 1) % (2*DEPTH);
      if writer[p].step = STEPS-1 then
        writer[p].step := 0;
        writer[p].event := (writer[p].event + 1) % EVENTS;
      else
        writer[p].step := writer[p].step + 1;
      end;
    end;
  end;
endruleset;

-- READ SIDES

ruleset p: part_t do
  -- The flag passes one flop fewer than the pointer, so the pointer waits for it.
  rule "write pointer crosses"
    !core_reset & !side[p].rx_flag & !side[p].jump & side[p].wsync != writer[p].wptr
  ==>
  begin
    side[p].wsync := writer[p].wptr;
  end;

  ruleset value: ptr_t do
    rule "write pointer jump crosses"
      !core_reset & !side[p].rx_flag & side[p].jump
    ==>
    begin
      if value = writer[p].wptr then
        side[p].jump := false;
        side[p].wsync := value;
      elsif value != 0 then
        side[p].wsync := value;
      end;
    end;
  endruleset;

  rule "read side sees rx reset"
    !core_reset & side[p].rx_flag
  ==>
  begin
    side[p].rx_flag := false;
    side[p].masked := true;
    side[p].ack := false;
    side[p].confirm_seen := false;
    side[p].confirm_low := true;
    side[p].rptr := 0;
    clear_buffer(p);
  end;

  -- The controller samples the mask in every core cycle and the mask outlasts
  -- the reset, so it is never released before the controller has reacted.
  rule "read side releases mask"
    !core_reset & side[p].masked & !side[p].rx_flag & !writer[p].rx_reset
      & !side[p].jump & side[p].wsync = 0 & (control = C_REQ | pending)
  ==>
  begin
    side[p].masked := false;
  end;

  -- The confirm qualifies link_status too, so a stopped link never shows its
  -- old status. It rises two rx cycles after the pointer clear, so the cleared
  -- pointer is through its synchronizer by then.
  rule "confirm crosses"
    !core_reset & side[p].confirm_seen != writer[p].confirm
  ==>
  begin
    copy_status(p);
    if writer[p].confirm & !side[p].rx_flag then
      side[p].wsync := writer[p].wptr;
      side[p].jump := false;
    end;
    side[p].confirm_seen := writer[p].confirm;
    if !writer[p].confirm then
      side[p].confirm_low := true;
    end;
  end;

  rule "link_status crosses"
    !core_reset
    & (side[p].status.aligned != (writer[p].state = W_ALIGNED)
       | side[p].status.fault != (writer[p].state = W_FAULT))
  ==>
  begin
    copy_status(p);
  end;

  -- An issue is answered a fixed two cycles after it leaves the controller,
  -- sooner than any confirm can cross, so none is still open at the acknowledge.
  rule "realign_ack rises"
    !core_reset & req & !side[p].ack & side[p].confirm_seen & side[p].confirm_low & !side[p].rx_flag
    & side[p].rptr = 0 & side[p].wsync = 0 & !side[p].masked & side[p].issues = 0
  ==>
  begin
    side[p].ack := true;
    side[p].confirm_low := false;
  end;

  rule "realign_ack falls"
    !core_reset & !req & side[p].ack & !side[p].confirm_seen
  ==>
  begin
    side[p].ack := false;
  end;

  rule "read_issue served"
    !core_reset & side[p].issues > 0 & side[p].return_count < QUEUE
  ==>
  var answer: return_t;
  begin
    side[p].issues := side[p].issues - 1;
    if req | side[p].masked | side[p].rptr = side[p].wsync then
      answer.valid := false;
      undefine answer.word;
    else
      assert !isundefined(buffer[p][side[p].rptr % DEPTH].event) "read of a stale or empty entry";
      answer.valid := true;
      answer.word := buffer[p][side[p].rptr % DEPTH];
      undefine buffer[p][side[p].rptr % DEPTH];
      side[p].rptr := (side[p].rptr + 1) % (2*DEPTH);
    end;
    side[p].returns[side[p].return_count] := answer;
    side[p].return_count := side[p].return_count + 1;
  end;
endruleset;

-- ALIGNMENT CONTROLLER

rule "all partitions acknowledge"
  !core_reset & control = C_REQ & forall p: part_t do side[p].ack end
==>
begin
  req := false;
  control := C_RELEASE;
end;

rule "realign cause held"
  !core_reset & control = C_RELEASE & !pending & realign_cause()
==>
begin
  pending := true;
end;

rule "all acknowledgements low"
  !core_reset & control = C_RELEASE & forall p: part_t do !side[p].ack end
==>
begin
  if pending then
    start_realign();
  else
    control := C_WAIT;
  end;
end;

rule "realign on fault or rx reset"
  !core_reset & (control = C_WAIT | control = C_RUN) & realign_cause()
==>
begin
  start_realign();
end;

-- The controller gives an alignment up 156 cycles after the first link
-- aligned. The model has no time, so it may do so at any moment between.
rule "alignment time-out"
  !core_reset & control = C_WAIT & !realign_cause()
  & (exists p: part_t do side[p].status.aligned end)
  & !(forall p: part_t do side[p].status.aligned end)
==>
begin
  start_realign();
end;

rule "all links aligned"
  !core_reset & control = C_WAIT & !realign_cause()
  & forall p: part_t do side[p].status.aligned end
==>
begin
  if forall p: part_t do forall q: part_t do side[p].status.marker = side[q].status.marker end end then
    control := C_RUN;
    for p: part_t do
      event := side[p].status.marker;
    end;
    step := 0;
    mode := M_NONE;
  else
    start_realign();
  end;
end;

rule "event starts"
  !core_reset & control = C_RUN & mode = M_NONE
  & (slot[claim_slot].state = FREE | exists p: part_t do link_words(p) >= SKIP_LEVEL end)
==>
begin
  if slot[claim_slot].state = FREE then
    mode := M_WRITE;
    slot[claim_slot].state := WRITING;
    slot[claim_slot].event := event;
    slot[claim_slot].epoch := epoch;
    slot[claim_slot].older := slot[1-claim_slot].state = FREE;
    if slot[1-claim_slot].state != FREE then
      slot[1-claim_slot].older := true;
    end;
  else
    mode := M_SKIP;
  end;
end;

rule "step issued"
  !core_reset & control = C_RUN & mode != M_NONE & tag_count < QUEUE
  & forall p: part_t do link_words(p) > side[p].issues & side[p].issues < QUEUE end
==>
begin
  tags[tag_count].kind := (mode = M_WRITE ? T_WRITE : T_SKIP);
  if mode = M_WRITE then
    tags[tag_count].slot := claim_slot;
  else
    undefine tags[tag_count].slot;
  end;
  tags[tag_count].step := step;
  tags[tag_count].event := event;
  tag_count := tag_count + 1;
  for p: part_t do
    side[p].issues := side[p].issues + 1;
  end;

  if step = STEPS-1 then
    if mode = M_WRITE then
      claim_slot := (claim_slot + 1) % SLOTS;
    end;
    mode := M_NONE;
    step := 0;
    event := (event + 1) % EVENTS;
  else
    step := step + 1;
  end;
end;

rule "step returns"
  !core_reset & tag_count > 0 & forall p: part_t do side[p].return_count > 0 end
==>
var tag: tag_t;
var lost: boolean;
begin
  tag := tags[0];
  lost := exists p: part_t do !side[p].returns[0].valid end;

  -- data and ownership
  if tag.kind = T_WRITE & !lost then
    assert slot[tag.slot].state = WRITING "write into a slot that is not being written";
    assert slot[tag.slot].event = tag.event & slot[tag.slot].epoch = epoch "write by an event that does not own the slot";
    for p: part_t do
      assert side[p].returns[0].word.event = tag.event "word of another event";
      assert side[p].returns[0].word.step = tag.step "word of another step";
      assert side[p].returns[0].word.epoch = epoch "word from before the realignment";
    end;
    assert isundefined(slot[tag.slot].bank[tag.step]) "bank entry written twice";
    slot[tag.slot].bank[tag.step] := true;
    if tag.step = STEPS-1 then
      slot[tag.slot].state := FULL;
    end;
  end;
  if tag.kind = T_SKIP & !lost then
    for p: part_t do
      assert side[p].returns[0].word.event = tag.event & side[p].returns[0].word.step = tag.step
        & side[p].returns[0].word.epoch = epoch "skipped word out of place";
    end;
  end;

  -- pop
  for i: queue_index_t do
    if i + 1 < tag_count then
      tags[i] := tags[i+1];
    end;
  end;
  undefine tags[tag_count-1];
  tag_count := tag_count - 1;
  for p: part_t do
    for i: queue_index_t do
      if i + 1 < side[p].return_count then
        side[p].returns[i] := side[p].returns[i+1];
      end;
    end;
    undefine side[p].returns[side[p].return_count-1];
    side[p].return_count := side[p].return_count - 1;
  end;

  if lost & tag.kind != T_DISCARD then
    start_realign();
  end;
end;

-- RING READER

rule "reader starts"
  !core_reset & !reading & slot[read_slot].state = FULL
==>
begin
  assert slot[1-read_slot].state = FREE | slot[read_slot].older "events read out of arrival order";
  slot[read_slot].state := READING;
  reading := true;
  read_step := 0;
end;

rule "reader reads step"
  !core_reset & reading
==>
begin
  assert slot[read_slot].state = READING "read of a slot that is not full";
  assert !isundefined(slot[read_slot].bank[read_step]) "read of an unwritten bank entry";
  if read_step = STEPS-1 then
    free_slot(read_slot);
    read_slot := (read_slot + 1) % SLOTS;
    reading := false;
    read_step := 0;
  else
    read_step := read_step + 1;
  end;
end;

-- START

startstate
begin
  for p: part_t do
    writer[p].state := W_IDLE;
    disarm_writer(p);
    writer[p].wptr := 0;
    writer[p].req_seen := false;
    undefine writer[p].req_epoch;
    writer[p].confirm := false;
    writer[p].rx_reset := false;
    writer[p].core_flag := false;
    side[p].jump := false;
    side[p].rx_flag := false;
    clear_buffer(p);
  end;
  epoch := 0;
  disturbances := DISTURBANCES;
  reset_core();
  for p: part_t do
    writer[p].core_flag := false;
  end;
  core_reset := false;
  start_realign();
end;

-- PROPERTIES

invariant "slot written only while owned"
  forall s: slot_t do
    slot[s].state = FREE -> forall e: step_t do isundefined(slot[s].bank[e]) end
  end;

liveness "alignment regained"
  control = C_RUN;

liveness "events delivered"
  !DATA | (reading & read_step = STEPS-1);
