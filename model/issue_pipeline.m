-- SIZES

const
  PARTS: 2;
  STEPS: 3;
  DEPTH: 4;
  SLOTS: 2;
  EVENTS: 4;
  SKIP_LEVEL: 1;
  SKEW: 1;                              -- words one link may lead the other
  WINDOW: 4;                            -- issues not yet seen in link_words
  READY_HIGH: false;                    -- ring_ready held high in every cycle
  IDLE_LIMIT: 4;                        -- events issued with no beat at the ring port

type
  part_t: 0..PARTS-1;
  step_t: 0..STEPS-1;
  slot_t: 0..SLOTS-1;
  event_t: 0..EVENTS-1;
  words_t: 0..DEPTH;
  half_t: 0..1;
  window_t: 0..WINDOW-1;

  mode_t: enum { M_NONE, M_WRITE, M_SKIP };
  slot_state_t: enum { FREE, WRITING, FULL, READING };

  tag_t: record
    valid: boolean;
    write: boolean;
    slot: slot_t;
    step: step_t;
    event: event_t;
  end;

  word_t: record
    event: event_t;
    step: step_t;
  end;

  ring_t: record
    valid: boolean;
    slot: slot_t;
    step: step_t;
    event: event_t;
    half: half_t;
  end;

  beat_t: record
    step: step_t;
    half: half_t;
    event: event_t;
  end;

var
  -- links and deskew buffers
  held: array [part_t] of words_t;
  resting: array [part_t] of boolean;   -- wrote last cycle, so not this one
  lead: -SKEW..SKEW;
  head: array [part_t] of word_t;       -- word at the read pointer

  -- partition port
  link_words: array [part_t] of words_t;
  issue_port: boolean;
  reading: boolean;
  read_word: array [part_t] of word_t;
  word_valid: boolean;
  word_data: array [part_t] of word_t;

  -- controller
  top_words: array [part_t] of words_t;
  recent: array [window_t] of boolean;
  mode: mode_t;
  step: step_t;
  event: event_t;
  claim_slot: slot_t;
  tags: array [window_t] of tag_t;

  -- write path
  step_input: tag_t;
  rotate: tag_t;
  bank_write: tag_t;
  slot: array [slot_t] of slot_state_t;
  slot_event: array [slot_t] of event_t;
  bank: array [slot_t] of array [step_t] of event_t;

  -- ring reader
  read_slot: slot_t;
  next_step: 0..STEPS;                  -- STEPS when no slot is being addressed
  address: ring_t;
  bank_data: ring_t;
  capture: ring_t;
  out: array [half_t] of beat_t;
  out_count: 0..2;
  claimed: array [0..SLOTS] of event_t; -- written events in arrival order
  claimed_count: 0..SLOTS+1;
  expect_step: step_t;
  expect_half: half_t;
  idle_events: 0..IDLE_LIMIT;

-- HELPERS

function issues_pending(): 0..WINDOW;
var count: 0..WINDOW;
begin
  count := 0;
  for i: window_t do
    if recent[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure advance(var w: word_t);
begin
  if w.step = STEPS-1 then
    w.step := 0;
    w.event := (w.event + 1) % EVENTS;
  else
    w.step := w.step + 1;
  end;
end;

procedure clear_tag(var t: tag_t);
begin
  t.valid := false;
  undefine t.write;
  undefine t.slot;
  undefine t.step;
  undefine t.event;
end;

procedure clear_ring(var r: ring_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.step;
  undefine r.event;
  undefine r.half;
end;

-- CLOCK EDGE

ruleset arrive0: boolean; arrive1: boolean; ready: boolean do
rule "clk_core edge"
  (ready | !READY_HIGH)
  & (!arrive0 | !resting[0]) & (!arrive1 | !resting[1])
  & lead + (arrive0 ? 1 : 0) - (arrive1 ? 1 : 0) <= SKEW
  & lead + (arrive0 ? 1 : 0) - (arrive1 ? 1 : 0) >= -SKEW
==>
var arrive: array [part_t] of boolean;
var issue: boolean;
var tag: tag_t;
var pending: 0..WINDOW;
var finished: boolean;
var busy: boolean;
var stall: boolean;
var pop: boolean;
var push: boolean;
var pushed: beat_t;
var next_capture: ring_t;
var next_data: ring_t;
var next_address: ring_t;
begin
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  stall := out_count = 2;
  busy := out_count > 0;
  pop := ready & busy;

  -- ring port
  if pop then
    assert out[0].step = expect_step & out[0].half = expect_half "beat out of order";
    assert claimed_count > 0 & out[0].event = claimed[0] "event out of arrival order";
    if expect_half = 1 then
      expect_half := 0;
      if expect_step = STEPS-1 then
        for i: 0..SLOTS-1 do
          if i + 1 < claimed_count then
            claimed[i] := claimed[i+1];
          end;
        end;
        undefine claimed[claimed_count-1];
        claimed_count := claimed_count - 1;
      end;
      expect_step := (expect_step + 1) % STEPS;
    else
      expect_half := 1;
    end;
    if out_count = 2 then
      out[0] := out[1];
    end;
    undefine out[out_count-1];
  end;

  -- controller
  pending := issues_pending();
  issue := false;
  finished := false;
  clear_tag(tag);
  if mode = M_NONE then
    if slot[claim_slot] = FREE then
      mode := M_WRITE;
      slot[claim_slot] := WRITING;
      slot_event[claim_slot] := event;
      claimed[claimed_count] := event;
      claimed_count := claimed_count + 1;
    elsif exists p: part_t do top_words[p] >= SKIP_LEVEL end then
      mode := M_SKIP;
    end;
  elsif forall p: part_t do top_words[p] > pending end then
    issue := true;
    tag.valid := true;
    tag.write := mode = M_WRITE;
    if mode = M_WRITE then
      tag.slot := claim_slot;
    end;
    tag.step := step;
    tag.event := event;
    if step = STEPS-1 then
      finished := true;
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

  -- reader pipeline, held as a whole by the stall
  push := false;
  if !stall then
    next_capture := capture;
    next_data := bank_data;
    next_address := address;
    if capture.valid & capture.half = 0 then
      push := true;
      pushed.step := capture.step;
      pushed.half := 0;
      pushed.event := capture.event;
      next_capture.half := 1;
    else
      if capture.valid then
        push := true;
        pushed.step := capture.step;
        pushed.half := 1;
        pushed.event := capture.event;
      end;

      -- capture, and free the slot after its last ring
      next_capture := bank_data;
      if bank_data.valid then
        next_capture.half := 0;
        if bank_data.step = STEPS-1 then
          slot[bank_data.slot] := FREE;
          undefine slot_event[bank_data.slot];
          undefine bank[bank_data.slot];
        end;
      end;

      -- bank read
      next_data := address;
      if address.valid then
        assert slot[address.slot] = READING "bank read of a slot that is not being read";
        assert !isundefined(bank[address.slot][address.step]) "bank read before its write";
        assert bank[address.slot][address.step] = slot_event[address.slot] "bank entry overwritten before it was read";
        next_data.event := bank[address.slot][address.step];
      end;

      -- next address
      clear_ring(next_address);
      if next_step = STEPS & slot[read_slot] = FULL then
        slot[read_slot] := READING;
        next_step := 0;
      end;
      if next_step < STEPS then
        next_address.valid := true;
        next_address.slot := read_slot;
        next_address.step := next_step;
        undefine next_address.event;
        undefine next_address.half;
        if next_step = STEPS-1 then
          next_step := STEPS;
          read_slot := (read_slot + 1) % SLOTS;
        else
          next_step := next_step + 1;
        end;
      end;
    end;
    capture := next_capture;
    bank_data := next_data;
    address := next_address;
  end;

  -- output buffer
  if pop then
    out_count := out_count - 1;
  end;
  if push then
    assert out_count < 2 "output buffer overflow";
    out[out_count] := pushed;
    out_count := out_count + 1;
  end;

  -- progress
  if busy | push then
    idle_events := 0;
  elsif finished then
    idle_events := idle_events + 1;
  end;

  -- bank write register into the banks
  if bank_write.valid then
    assert slot[bank_write.slot] != FREE "bank write into a free slot";
    assert slot_event[bank_write.slot] = bank_write.event "bank write by another event";
    bank[bank_write.slot][bank_write.step] := bank_write.event;
  end;
  bank_write := rotate;
  rotate := step_input;

  -- step input register
  step_input := tags[WINDOW-1];
  assert word_valid = tags[WINDOW-1].valid "word_valid without its tag";
  if step_input.valid then
    for p: part_t do
      assert word_data[p].event = step_input.event & word_data[p].step = step_input.step "word of another event or step";
    end;
    if step_input.write & step_input.step = STEPS-1 then
      slot[step_input.slot] := FULL;
    end;
    if !step_input.write then
      clear_tag(step_input);
    end;
  end;
  if !rotate.valid then
    clear_tag(rotate);
  end;
  if !bank_write.valid then
    clear_tag(bank_write);
  end;

  -- link_words port register and top input register
  for p: part_t do
    top_words[p] := link_words[p];
    link_words[p] := held[p];
  end;

  -- partition: word_data register, buffer read, port register
  word_valid := reading;
  if reading then
    word_data := read_word;
  else
    undefine word_data;
  end;
  reading := issue_port;
  undefine read_word;
  for p: part_t do
    if issue_port then
      assert held[p] > 0 "read of an empty deskew buffer";
      read_word[p] := head[p];
      advance(head[p]);
      held[p] := held[p] - 1;
    end;
  end;

  -- writes arriving through the pointer synchronizer
  for p: part_t do
    if arrive[p] then
      assert held[p] < DEPTH "deskew overflow";
      held[p] := held[p] + 1;
    end;
    resting[p] := arrive[p];
  end;
  lead := lead + (arrive0 ? 1 : 0) - (arrive1 ? 1 : 0);

  issue_port := recent[0];
  for i: window_t do
    if WINDOW-1-i > 0 then
      recent[WINDOW-1-i] := recent[WINDOW-2-i];
      tags[WINDOW-1-i] := tags[WINDOW-2-i];
    end;
  end;
  recent[0] := issue;
  tags[0] := tag;
end;
endruleset;

-- START

startstate
begin
  for p: part_t do
    held[p] := 0;
    resting[p] := false;
    head[p].event := 0;
    head[p].step := 0;
    link_words[p] := 0;
    top_words[p] := 0;
  end;
  lead := 0;
  issue_port := false;
  reading := false;
  undefine read_word;
  word_valid := false;
  undefine word_data;
  for i: window_t do
    recent[i] := false;
    clear_tag(tags[i]);
  end;
  mode := M_NONE;
  step := 0;
  event := 0;
  claim_slot := 0;
  clear_tag(step_input);
  clear_tag(rotate);
  clear_tag(bank_write);
  for s: slot_t do
    slot[s] := FREE;
    undefine slot_event[s];
    undefine bank[s];
  end;
  read_slot := 0;
  next_step := STEPS;
  clear_ring(address);
  clear_ring(bank_data);
  clear_ring(capture);
  undefine out;
  out_count := 0;
  undefine claimed;
  claimed_count := 0;
  expect_step := 0;
  expect_half := 0;
  idle_events := 0;
end;

-- PROPERTIES

invariant "issues never exceed words"
  forall p: part_t do
    held[p] >= (recent[0] ? 1 : 0) + (recent[1] ? 1 : 0)
  end;

invariant "no stall while ring_ready stays high"
  READY_HIGH -> out_count < 2;

-- Words that stop arriving end the flow legally, but words that keep arriving
-- either complete events or overflow the deskew buffer. A run of events with
-- nothing at the ring port therefore shows a livelock.
invariant "events keep flowing"
  idle_events < IDLE_LIMIT;
