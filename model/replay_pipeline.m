-- Retransmit request register, replay queue, replay read sequencer, record
-- write queue and banks, one rule firing per core clock cycle

const
  BANK_COUNT : 2;
  SLOTS_PER_BANK : 2;
  SLOT_COUNT : 4;
  WRITE_DEPTH : 4;
  -- One PDU is written at a time, so the write queue holds the writes of
  -- one slot. Two written slots take the run past five minutes.
  HEADER_AHEAD : 1;
  HEADER_READS : 6;
  TUPLE_READS : 1;
  LATENCY : 5;
  WAIT_BOUND : 7;

  -- Each switch puts back a rule that the model showed to be wrong. The
  -- Makefile sets them one at a time and expects a counterexample.
  FREE_AT_LAST_BYTE : false;
  LANDING_MISSES_RELEASE : false;
  END_MISSES_RELEASE : false;
  FIRST_READ_ALWAYS_WINS : false;
  QUEUE_AFTER_RELEASE : false;

type
  -- Slot s lives in bank s mod 4, here two banks of two slots. Banks, and
  -- slots within a bank, are interchangeable, so both are scalarsets.
  bank_t : scalarset(BANK_COUNT);
  index_t : scalarset(SLOTS_PER_BANK);
  slot_t : record
    bank : bank_t;
    index : index_t;
  end;

  depth_t : 0..WRITE_DEPTH;
  position_t : 0..SLOT_COUNT-1;

  -- Record words as a replay reads them: word 7, then word 24 and words 2
  -- to 5 (HEADER), word 6 with the digests, and a tuple during the payload.
  -- The segmenter writes them in three steps as the PDU leaves: the header
  -- words with the header digest, the tuple, and the data digest into word
  -- 6 with the PDU's last byte. A slot is sent once its first write is
  -- queued, so a replay may find the other two still to come.
  word_t : enum { CONTEXT, HEADER, DIGEST, TUPLE };
  write_word_t : enum { HEADER_WRITE, TUPLE_WRITE, LAST_WRITE };
  write_count_t : 0..3;

  request_op_t : enum { REPLAY, RELEASE };
  segmenter_op_t : enum { ALLOCATE, WRITE };
  slot_state_t : enum { FREE, WRITTEN, COMPLETE };
  phase_t : enum { IDLE, HEADER_PHASE, PAYLOAD_PHASE };
  source_t : enum { NO_SOURCE, LIVE, REPLAY_HEADER };

  step_t : 0..HEADER_READS;

  request_t : record
    valid : boolean;
    op : request_op_t;
    slot : slot_t;
  end;

  slot_entry_t : record
    state : slot_state_t;
    writes : write_count_t;
    queued : boolean;
    release_pending : boolean;
  end;

  queue_t : record
    count : 0..SLOT_COUNT;
    slot : array [position_t] of slot_t;
  end;

  write_t : record
    slot : slot_t;
    word : write_word_t;
  end;

  write_queue_t : record
    count : depth_t;
    entry : array [0..WRITE_DEPTH-1] of write_t;
  end;

  -- A partial replay (full false) reads the tuples sent when it started.
  engine_t : record
    phase : phase_t;
    slot : slot_t;
    full : boolean;
    step : step_t;
    tuples_left : 0..TUPLE_READS;
  end;

  -- a replay read in the bank pipeline: address captured, data registered,
  -- then the BHS word rebuilt from it
  read_t : record
    valid : boolean;
    discard : boolean;
    word : word_t;
    first : boolean;
  end;

var
  slots : array [bank_t] of array [index_t] of slot_entry_t;
  queue : queue_t;
  write_queue : write_queue_t;
  head_wait : 0..WAIT_BOUND;
  engine : engine_t;
  read_address : read_t;
  read_data : read_t;
  rebuilt_valid : boolean;
  rebuilt_first : boolean;
  context_valid : boolean;
  output_source : source_t;
  output_first : boolean;
  live_busy : boolean;
  latency_running : boolean;
  latency_target : LATENCY..LATENCY+WRITE_DEPTH;
  latency : 0..LATENCY+WRITE_DEPTH;

-- functions on the current state

function state_of(s : slot_t) : slot_state_t;
begin
  return slots[s.bank][s.index].state;
end;

function pending_of(s : slot_t) : boolean;
begin
  return slots[s.bank][s.index].release_pending;
end;

function replaying(s : slot_t) : boolean;
begin
  return engine.phase != IDLE & engine.slot = s;
end;

-- A write lands only in record words that no replay of its slot still has
-- to read. Writes past a partial replay's length are expected.
function write_hits_replay(e : engine_t; head : write_t) : boolean;
begin
  return e.phase != IDLE & e.slot = head.slot
    & (e.full | head.word = HEADER_WRITE
       | (head.word = TUPLE_WRITE & e.tuples_left > 0));
end;

function written_count() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for b : bank_t do
    for i : index_t do
      if slots[b][i].state = WRITTEN then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function header_in_flight() : boolean;
begin
  return engine.phase = HEADER_PHASE
    | (read_address.valid & !read_address.discard & read_address.word != TUPLE)
    | (read_data.valid & !read_data.discard & read_data.word != TUPLE)
    | rebuilt_valid
    | output_source = REPLAY_HEADER;
end;

function head_in_bank(b : bank_t) : boolean;
begin
  return write_queue.count > 0 & write_queue.entry[0].slot.bank = b;
end;

function write_in_bank(b : bank_t) : boolean;
begin
  return exists i : 0..WRITE_DEPTH-1 do
    i < write_queue.count & write_queue.entry[i].slot.bank = b
  end;
end;

function slot_write_queued(s : slot_t) : boolean;
begin
  return exists i : 0..WRITE_DEPTH-1 do
    i < write_queue.count & write_queue.entry[i].slot = s
  end;
end;

-- one more than the place of the slot's last queued write, 0 for none
function slot_write_depth(s : slot_t) : 0..WRITE_DEPTH;
var depth : 0..WRITE_DEPTH;
begin
  depth := 0;
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_queue.count then
      if write_queue.entry[i].slot = s then
        depth := i + 1;
      end;
    end;
  end;
  return depth;
end;

-- whether a read of word w by a replay (full or partial) needs write v
function reads_write(w : word_t; full : boolean; v : write_word_t) : boolean;
begin
  switch w
  case CONTEXT, HEADER:
    return v = HEADER_WRITE;
  case DIGEST:
    return v = HEADER_WRITE | (full & v = LAST_WRITE);
  else
    return v = TUPLE_WRITE;
  end;
end;

function write_pending(s : slot_t; w : word_t; full : boolean) : boolean;
begin
  return exists i : 0..WRITE_DEPTH-1 do
    i < write_queue.count & write_queue.entry[i].slot = s
    & reads_write(w, full, write_queue.entry[i].word)
  end;
end;

-- complete, or written with its header chunk started
function replayable_entry(e : slot_entry_t) : boolean;
begin
  return e.state = COMPLETE | (e.state = WRITTEN & e.writes > 0);
end;

function releasing(r : request_t; s : slot_t) : boolean;
begin
  return r.valid & r.op = RELEASE & r.slot = s;
end;

function replay_may_start() : boolean;
begin
  return engine.phase = IDLE & !live_busy & !header_in_flight();
end;

-- A replay header chunk goes before a live chunk at a chunk boundary, and
-- that includes a replay still in the request register.
function live_held_off(r : request_t) : boolean;
begin
  return header_in_flight()
    | (replay_may_start() & (queue.count > 0 | (r.valid & r.op = REPLAY)));
end;

-- slot table updates

procedure free_slot(s : slot_t);
begin
  alias entry : slots[s.bank][s.index] do
    entry.state := FREE;
    entry.writes := 0;
    entry.queued := false;
    entry.release_pending := false;
  end;
end;

procedure append(s : slot_t);
begin
  -- one place per slot, so a replay request never waits for room
  assert queue.count < SLOT_COUNT "replay queue full, rtx_ready would fall";
  queue.slot[queue.count] := s;
  queue.count := queue.count + 1;
  slots[s.bank][s.index].queued := true;
end;

procedure remove(s : slot_t);
var found : boolean;
begin
  found := false;
  for i : position_t do
    if i < queue.count then
      if queue.slot[i] = s then
        found := true;
      end;
      if found & i + 1 < queue.count then
        queue.slot[i] := queue.slot[i+1];
      end;
    end;
  end;
  if found then
    queue.count := queue.count - 1;
    undefine queue.slot[queue.count];
  end;
  slots[s.bank][s.index].queued := false;
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

-- One call is one clock cycle and the edge that ends it. The arguments are
-- the inputs of the cycle: the east-edge request register (loaded at E0, the
-- edge that starts the cycle), the segmenter's slot allocation or record
-- write, the live source starting or ending a chunk, and the replay payload
-- reaching a sector end or its last word. Every block reads the state from
-- before the edge, as registers would.
procedure clock(old_request : request_t;
                has_segmenter : boolean; segmenter_op : segmenter_op_t;
                segmenter_slot : slot_t;
                live_toggle : boolean; payload_step : boolean);
var old_slots : array [bank_t] of array [index_t] of slot_entry_t;
    old_engine : engine_t;
    bank_read : read_t;
    read_slot : slot_t;
    start : boolean;
    speculative : boolean;
    check_ok : boolean;
    head : write_t;
    landed : boolean;
    replay_claim : boolean;
    live_blocked : boolean;
    new_source : source_t;
begin
  old_slots := slots;
  old_engine := engine;
  clear_read(bank_read);
  undefine read_slot;
  start := false;
  speculative := false;
  landed := false;
  replay_claim := header_in_flight();
  live_blocked := live_held_off(old_request);

  -- Latency is counted from E0 for a replay that meets no other replay and
  -- no live chunk. The first read yields to a waiting write for its bank,
  -- which costs one cycle.
  if old_request.valid & old_request.op = REPLAY & queue.count = 0
     & engine.phase = IDLE & !live_busy & !replay_claim
     & replayable_entry(old_slots[old_request.slot.bank][old_request.slot.index])
     & !pending_of(old_request.slot) then
    latency_running := true;
    latency := 0;
    if slot_write_queued(old_request.slot) then
      -- The start waits for the slot's own writes, one landing a cycle, and
      -- then pops from the queue.
      latency_target := LATENCY + slot_write_depth(old_request.slot);
    elsif head_in_bank(old_request.slot.bank) & !FIRST_READ_ALWAYS_WINS then
      latency_target := LATENCY + 1;
    else
      latency_target := LATENCY;
    end;
  end;

  -- replay start, from the queue or straight from the request register
  if old_engine.phase = IDLE & !live_busy & !replay_claim then
    -- A replay does not start while its slot has a record write queued,
    -- because the bank would still hold the old PDU's word there and the
    -- replay's reads win the bank. The oldest replay waits, and so does
    -- every replay behind it.
    if queue.count > 0 then
      if !slot_write_queued(queue.slot[0]) then
        start := true;
        read_slot := queue.slot[0];
        remove(read_slot);
        -- A release in the request register wins over the start of the same
        -- slot's queued replay, whose first read is then discarded.
        check_ok := replayable_entry(old_slots[read_slot.bank][read_slot.index])
                    & !old_slots[read_slot.bank][read_slot.index].release_pending
                    & !releasing(old_request, read_slot);
      end;
    elsif old_request.valid & old_request.op = REPLAY
          & (FIRST_READ_ALWAYS_WINS | !head_in_bank(old_request.slot.bank))
          & !slot_write_queued(old_request.slot) then
      -- The first read leaves before the slot check result is known, to
      -- keep the table lookup out of the east edge to bank address path.
      -- It yields to a waiting record write, or a run of replay requests
      -- for a free slot could hold that bank's writes off for ever.
      start := true;
      speculative := true;
      read_slot := old_request.slot;
      check_ok := replayable_entry(old_slots[read_slot.bank][read_slot.index])
                  & !old_slots[read_slot.bank][read_slot.index].release_pending;
    end;
  end;

  if start then
    bank_read.valid := true;
    bank_read.discard := !check_ok;
    bank_read.word := CONTEXT;
    bank_read.first := true;
    if check_ok then
      -- full or partial, fixed here from the table before the edge
      engine.phase := HEADER_PHASE;
      engine.slot := read_slot;
      engine.step := 1;
      alias old : old_slots[read_slot.bank][read_slot.index] do
      engine.full := old.state = COMPLETE;
      if old.state = COMPLETE | old.writes > 1 then
        engine.tuples_left := TUPLE_READS;
      else
        engine.tuples_left := 0;
      end;
      end;
    else
      latency_running := false;
    end;
  end;

  -- header reads of the running replay
  if old_engine.phase = HEADER_PHASE then
    bank_read.valid := true;
    bank_read.discard := false;
    read_slot := old_engine.slot;
    bank_read.first := false;
    if old_engine.step < HEADER_READS then
      bank_read.word := HEADER;
      engine.step := old_engine.step + 1;
    else
      bank_read.word := DIGEST;
      engine.phase := PAYLOAD_PHASE;
      engine.step := 0;
    end;
  end;

  -- payload: a tuple read at each sector end, then the end of the replay
  if old_engine.phase = PAYLOAD_PHASE & payload_step then
    if old_engine.tuples_left > 0 then
      bank_read.valid := true;
      bank_read.discard := false;
      read_slot := old_engine.slot;
      bank_read.word := TUPLE;
      bank_read.first := false;
      engine.tuples_left := old_engine.tuples_left - 1;
    else
      engine.phase := IDLE;
      undefine engine.slot;
      undefine engine.full;
      engine.tuples_left := 0;
      -- A partial replay that ends before its record is complete leaves a
      -- pending release to the landing of the slot's word 6 write.
      alias old : old_slots[old_engine.slot.bank][old_engine.slot.index] do
      if old.release_pending & old.state = COMPLETE then
        free_slot(old_engine.slot);
      end;
      end;
    end;
  end;

  if bank_read.valid & !bank_read.discard then
    if start then
      assert !write_pending(read_slot, bank_read.word, engine.full)
        "replay reads a record word that is still in the write queue";
    else
      assert !write_pending(read_slot, bank_read.word, old_engine.full)
        "replay reads a record word that is still in the write queue";
    end;
  end;

  -- request register, accepted at the previous edge
  if old_request.valid then
    alias s : old_request.slot do
    alias old : old_slots[s.bank][s.index] do
    if old_request.op = REPLAY then
      if start & speculative then
        -- taken by the start above, or dropped by its slot check
      elsif !replayable_entry(old) | (old.release_pending & !QUEUE_AFTER_RELEASE) then
        -- dropped and reported
      elsif old.queued then
        -- merged, also with a replay that starts in this cycle
      else
        append(s);
      end;
    else
      -- the measured replay is taken out of the queue
      if latency_running & old.queued then
        latency_running := false;
      end;
      switch old.state
      case FREE:
      case WRITTEN:
        remove(s);
        slots[s.bank][s.index].release_pending := true;
      case COMPLETE:
        -- Look at the engine after this edge: a replay that ends in this
        -- cycle no longer holds the slot, and a pending bit set now would
        -- never be cleared.
        remove(s);
        if replaying(s)
           | (END_MISSES_RELEASE & old_engine.phase != IDLE & old_engine.slot = s) then
          slots[s.bank][s.index].release_pending := true;
        else
          free_slot(s);
        end;
      end;
    end;
    end;
    end;
  end;

  -- write queue head goes to its bank unless the replay reads that bank
  if write_queue.count > 0 then
    head := write_queue.entry[0];
    if bank_read.valid & read_slot.bank = head.slot.bank then
      assert head_wait < WAIT_BOUND "record write waits too long for its bank";
      head_wait := head_wait + 1;
    else
      assert !write_hits_replay(engine, head) & !write_hits_replay(old_engine, head)
        "record write lands in a word that the running replay reads";
      for i := 0 to WRITE_DEPTH-2 do
        if i + 1 < write_queue.count then
          write_queue.entry[i] := write_queue.entry[i+1];
        end;
      end;
      write_queue.count := write_queue.count - 1;
      undefine write_queue.entry[write_queue.count];
      head_wait := 0;
      landed := true;
      -- A release that came while the record was written takes effect
      -- here, not at the last byte, because the digest write is still
      -- queued then and would land in the slot's next PDU.
      -- A release waits here also for a partial replay of the slot that
      -- still runs after the edge, which then frees the slot at its end.
      if head.word = LAST_WRITE
         & old_slots[head.slot.bank][head.slot.index].state = WRITTEN then
        if (old_slots[head.slot.bank][head.slot.index].release_pending
            | (!LANDING_MISSES_RELEASE & releasing(old_request, head.slot)))
           & !replaying(head.slot) then
          free_slot(head.slot);
        else
          slots[head.slot.bank][head.slot.index].state := COMPLETE;
        end;
      end;
    end;
  end;

  assert !(landed & bank_read.valid & read_slot.bank = head.slot.bank)
    "a bank serves two accesses in one cycle";

  -- segmenter: slot allocation at header build, record writes in order
  if has_segmenter then
    alias t : segmenter_slot do
    if segmenter_op = ALLOCATE then
      slots[t.bank][t.index].state := WRITTEN;
      slots[t.bank][t.index].writes := 0;
    else
      write_queue.entry[write_queue.count].slot := t;
      switch old_slots[t.bank][t.index].writes
      case 0:
        write_queue.entry[write_queue.count].word := HEADER_WRITE;
      case 1:
        write_queue.entry[write_queue.count].word := TUPLE_WRITE;
      else
        write_queue.entry[write_queue.count].word := LAST_WRITE;
      end;
      write_queue.count := write_queue.count + 1;
      slots[t.bank][t.index].writes := old_slots[t.bank][t.index].writes + 1;
      if FREE_AT_LAST_BYTE & old_slots[t.bank][t.index].writes = 2
         & old_slots[t.bank][t.index].release_pending & !replaying(t) then
        free_slot(t);
      end;
      -- a later record write is live traffic, not the quiet case that the
      -- latency figure is for
      if latency_running then
        latency_running := false;
      end;
    end;
    end;
  end;

  -- output register; tcp_tready is held high, so it empties every edge
  if output_source = REPLAY_HEADER & output_first & latency_running then
    assert latency + 1 = latency_target "replay latency is not 5 cycles, 6 behind a write, 5 plus its own queued writes";
    latency_running := false;
  end;
  if latency_running then
    assert latency + 1 < latency_target "replay latency above 5 cycles, 6 behind a write, 5 plus its own queued writes";
    latency := latency + 1;
  end;

  new_source := NO_SOURCE;
  output_first := false;
  if live_busy & !live_toggle then
    new_source := LIVE;
  end;
  if rebuilt_valid then
    assert context_valid "header word without its word 7 context";
    assert new_source = NO_SOURCE "live and replay words meet in the output register";
    new_source := REPLAY_HEADER;
    output_first := rebuilt_first;
  end;
  if !live_busy & live_toggle & !live_blocked then
    assert new_source = NO_SOURCE "live and replay words meet in the output register";
    new_source := LIVE;
  end;
  output_source := new_source;
  live_busy := new_source = LIVE;

  -- bank pipeline; BHS word 0 is rebuilt from word 7
  if read_data.valid & !read_data.discard & read_data.word = CONTEXT then
    context_valid := true;
  elsif engine.phase = IDLE then
    context_valid := false;
  end;
  rebuilt_valid := read_data.valid & !read_data.discard & read_data.word != TUPLE;
  rebuilt_first := rebuilt_valid & read_data.first;
  read_data := read_address;
  read_address := bank_read;

  if !latency_running then
    latency := 0;
    latency_target := LATENCY;
  end;
end;

startstate
begin
  for b : bank_t do
    for i : index_t do
      slots[b][i].state := FREE;
      slots[b][i].writes := 0;
      slots[b][i].queued := false;
      slots[b][i].release_pending := false;
    end;
  end;
  undefine queue;
  queue.count := 0;
  undefine write_queue;
  write_queue.count := 0;
  head_wait := 0;
  engine.phase := IDLE;
  undefine engine.slot;
  undefine engine.full;
  engine.step := 0;
  engine.tuples_left := 0;
  clear_read(read_address);
  clear_read(read_data);
  rebuilt_valid := false;
  rebuilt_first := false;
  context_valid := false;
  output_source := NO_SOURCE;
  output_first := false;
  live_busy := false;
  latency_running := false;
  latency_target := LATENCY;
  latency := 0;
end;

-- cycle inputs

-- Leave out inputs that change nothing, so that each successor is made once.
function inputs_allowed(r : request_t; live_toggle : boolean; payload_step : boolean) : boolean;
begin
  return (payload_step -> (engine.phase = PAYLOAD_PHASE & !header_in_flight()))
    & (live_toggle -> (live_busy | !live_held_off(r)));
end;

function segmenter_allowed(op : segmenter_op_t; b : bank_t; i : index_t) : boolean;
begin
  if op = ALLOCATE then
    return slots[b][i].state = FREE & written_count() < HEADER_AHEAD;
  else
    -- the live path stalls while the write queue is full
    return slots[b][i].state = WRITTEN & slots[b][i].writes < 3
      & write_queue.count < WRITE_DEPTH;
  end;
end;

function no_request() : request_t;
var r : request_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function make_request(op : request_op_t; b : bank_t; i : index_t) : request_t;
var r : request_t;
begin
  r.valid := true;
  r.op := op;
  r.slot.bank := b;
  r.slot.index := i;
  return r;
end;

-- rtx_ready is high every cycle, so any request may sit in the register
ruleset live_toggle : boolean; payload_step : boolean do

  rule "cycle"
    inputs_allowed(no_request(), live_toggle, payload_step)
  ==>
  var none : slot_t;
  begin
    undefine none;
    clock(no_request(), false, ALLOCATE, none, live_toggle, payload_step);
  end;

  ruleset op : request_op_t; rb : bank_t; ri : index_t do
    rule "cycle with a request"
      inputs_allowed(make_request(op, rb, ri), live_toggle, payload_step)
    ==>
    var none : slot_t;
    begin
      undefine none;
      clock(make_request(op, rb, ri), false, ALLOCATE, none, live_toggle, payload_step);
    end;
  end;

  ruleset segmenter_op : segmenter_op_t; tb : bank_t; ti : index_t do
    rule "cycle with a segmenter action"
      inputs_allowed(no_request(), live_toggle, payload_step)
      & segmenter_allowed(segmenter_op, tb, ti)
    ==>
    var t : slot_t;
    begin
      t.bank := tb;
      t.index := ti;
      clock(no_request(), true, segmenter_op, t, live_toggle, payload_step);
    end;
  end;

  ruleset op : request_op_t; rb : bank_t; ri : index_t;
          segmenter_op : segmenter_op_t; tb : bank_t; ti : index_t do
    rule "cycle with a request and a segmenter action"
      inputs_allowed(make_request(op, rb, ri), live_toggle, payload_step)
      & segmenter_allowed(segmenter_op, tb, ti)
    ==>
    var t : slot_t;
    begin
      t.bank := tb;
      t.index := ti;
      clock(make_request(op, rb, ri), true, segmenter_op, t, live_toggle, payload_step);
    end;
  end;
end;

-- properties

invariant "queued bit matches the queue"
  forall b : bank_t do forall i : index_t do
    slots[b][i].queued
    = (exists p : position_t do
         p < queue.count & queue.slot[p].bank = b & queue.slot[p].index = i
       end)
  end end;

invariant "only sent slots are queued or replayed"
  forall b : bank_t do forall i : index_t do
    ((slots[b][i].queued
      | (engine.phase != IDLE & engine.slot.bank = b & engine.slot.index = i))
      -> replayable_entry(slots[b][i]))
    & (slots[b][i].queued -> !slots[b][i].release_pending)
  end end;

invariant "a release waits only for the last write or the running replay"
  forall b : bank_t do forall i : index_t do
    slots[b][i].release_pending
    -> (slots[b][i].state = WRITTEN
        | (engine.phase != IDLE & engine.slot.bank = b & engine.slot.index = i))
  end end;

invariant "a free slot has no record write in flight"
  forall p : 0..WRITE_DEPTH-1 do
    p < write_queue.count -> state_of(write_queue.entry[p].slot) = WRITTEN
  end;

cover "uncontended replay reaches the output in 5 cycles"
  output_source = REPLAY_HEADER & output_first & latency_running
  & latency_target = LATENCY;

cover "replay behind a record write reaches the output in 6 cycles"
  output_source = REPLAY_HEADER & output_first & latency_running
  & latency_target = LATENCY + 1;

cover "replay behind two of its own queued writes reaches the output in 7 cycles"
  output_source = REPLAY_HEADER & output_first & latency_running
  & latency_target = LATENCY + 2;

cover "replay waits for its slot's queued writes"
  engine.phase = IDLE & queue.count > 0 & slot_write_queued(queue.slot[0]);

cover "live record write queued during its own partial replay"
  engine.phase != IDLE & !engine.full & slot_write_queued(engine.slot);

cover "release during a partial replay while the record is written"
  engine.phase != IDLE & !engine.full & state_of(engine.slot) = WRITTEN
  & pending_of(engine.slot);

cover "record completes during its own partial replay"
  engine.phase != IDLE & !engine.full & state_of(engine.slot) = COMPLETE;

cover "record write waits behind a replay read"
  head_wait > 0;

cover "record write waits the whole bound"
  head_wait = WAIT_BOUND;

cover "discarded first read"
  read_address.valid & read_address.discard;

cover "live chunk waits for a replay header"
  !live_busy & header_in_flight();

liveness "the pipeline can drain"
  queue.count = 0 & write_queue.count = 0 & engine.phase = IDLE;
