-- Retransmit slot protocol as messages between the segmenter, the record
-- write queue, the TCP engine, the retransmit controller and the host. A PDU
-- is a header and two payload halves, so a replay can find its PDU unsent,
-- half sent or all sent, with some of its record still in the write queue.

const
  SLOT_COUNT : 2;
  PDU_COUNT : 4;
  PART_COUNT : 2;
  HEADER_AHEAD : 2;
  CHANNEL_DEPTH : 2;
  WRITE_DEPTH : 2;

  -- The request register takes one request a cycle and never holds one
  -- back, so one place on the rtx channel is enough.
  REQUEST_DEPTH : 1;

  -- Each switch puts back a behaviour that the model showed to be wrong.
  -- The Makefile sets them one at a time and expects a counterexample.
  STALE_RELEASES : false;
  ONE_HOST_STREAM : false;
  FETCH_ON_ACCEPT : false;

type
  slot_t : scalarset(SLOT_COUNT);
  position_t : 0..SLOT_COUNT-1;
  pdu_t : 0..PDU_COUNT-1;
  pdu_index_t : 0..PDU_COUNT;

  -- Part 0 is the header chunk, parts 1 and 2 the payload halves. Record
  -- word p holds what part p adds: the BHS and header digest, the first
  -- half's tuple, and the second half's tuple with the data digest.
  part_t : 0..PART_COUNT;
  half_t : 1..PART_COUNT;

  kind_t : enum {
    REQ_REPLAY, REQ_RELEASE,
    RECORD_WRITE,
    BURST, PAYLOAD,
    FETCH,
    LIVE, REPLAY
  };

  -- pdu is the PDU that the sender means (request), writes (record), sends
  -- (output) or whose payload is carried (host streams). part is the part
  -- written or sent, or the number of halves fetched. A replay part carries
  -- the record word it read and the host payload it was sent with.
  message_t : record
    kind : kind_t;
    slot : slot_t;
    pdu : pdu_t;
    part : part_t;
    last : boolean;
    stored : pdu_t;
    payload : pdu_t;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    entry : array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  write_queue_t : record
    count : 0..WRITE_DEPTH;
    entry : array [0..WRITE_DEPTH-1] of message_t;
  end;

  slot_state_t : enum { FREE, WRITTEN, COMPLETE };

  -- sent is set when the header chunk starts on the output, and parts is
  -- the number of payload halves sent live since then.
  slot_entry_t : record
    state : slot_state_t;
    sent : boolean;
    parts : part_t;
    queued : boolean;
    release_pending : boolean;
    pdu : pdu_t;
  end;

  queue_t : record
    count : 0..SLOT_COUNT;
    slot : array [position_t] of slot_t;
    meant : array [position_t] of pdu_t;
  end;

  engine_t : record
    busy : boolean;
    slot : slot_t;
    pdu : pdu_t;
    length : part_t;
    next : half_t;
  end;

  open_phase_t : enum { BUILT, HEADER_SENT, HALF_SENT };

  open_pdu_t : record
    slot : slot_t;
    pdu : pdu_t;
    phase : open_phase_t;
  end;

  tcp_slot_t : record
    seen : pdu_t;
    held : boolean;
    parts : part_t;
    want : boolean;
  end;

  -- the replay on the output stream, as the TCP engine follows it
  tcp_replay_t : record
    busy : boolean;
    slot : slot_t;
    next : half_t;
    limit : part_t;
  end;

  scenario_t : enum { ACKNOWLEDGE, ABORT, SUSPEND };
  task_t : enum { RUNNING, SUSPENDED, RESUMED };

var
  -- channels
  rtx : channel_t;
  writes : write_queue_t;
  output : channel_t;
  fetch : channel_t;
  host_live : channel_t;
  host_replay : channel_t;

  -- retransmit controller and banks
  slots : array [slot_t] of slot_entry_t;
  bank : array [slot_t] of array [part_t] of pdu_t;
  queue : queue_t;
  engine : engine_t;

  -- segmenter
  next_pdu : pdu_index_t;
  open : array [0..HEADER_AHEAD-1] of open_pdu_t;
  open_count : 0..HEADER_AHEAD;

  -- host
  host_pdu : pdu_index_t;
  host_half : half_t;
  task : task_t;

  -- TCP engine and its peer
  scenario : scenario_t;
  tcp : array [slot_t] of tcp_slot_t;
  tcp_replay : tcp_replay_t;
  tcp_abort : boolean;
  window_full : boolean;
  lost_pdu : pdu_t;

-- channel access

function room(c : channel_t) : boolean;
begin
  return c.count < CHANNEL_DEPTH;
end;

procedure push(var c : channel_t; kind : kind_t; slot : slot_t; pdu : pdu_t);
begin
  assert c.count < CHANNEL_DEPTH "channel overflow";
  undefine c.entry[c.count];
  c.entry[c.count].kind := kind;
  c.entry[c.count].slot := slot;
  c.entry[c.count].pdu := pdu;
  c.count := c.count + 1;
end;

procedure pop(var c : channel_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    c.entry[i] := c.entry[i+1];
  end;
  undefine c.entry[CHANNEL_DEPTH-1];
  c.count := c.count - 1;
end;

function head_is(c : channel_t; kind : kind_t) : boolean;
begin
  return c.count > 0 & c.entry[0].kind = kind;
end;

function head_is_burst(pdu : pdu_t; half : half_t) : boolean;
begin
  return head_is(host_live, BURST)
    & host_live.entry[0].pdu = pdu & host_live.entry[0].part = half;
end;

function payload_stream_ready() : boolean;
begin
  if ONE_HOST_STREAM then
    return room(host_live);
  else
    return room(host_replay);
  end;
end;

-- record write queue

procedure push_write(s : slot_t; pdu : pdu_t; part : part_t; last : boolean);
begin
  assert writes.count < WRITE_DEPTH "record write queue overflow";
  undefine writes.entry[writes.count];
  writes.entry[writes.count].kind := RECORD_WRITE;
  writes.entry[writes.count].slot := s;
  writes.entry[writes.count].pdu := pdu;
  writes.entry[writes.count].part := part;
  writes.entry[writes.count].last := last;
  writes.count := writes.count + 1;
end;

function writes_queued(s : slot_t) : boolean;
begin
  return exists i : 0..WRITE_DEPTH-1 do
    i < writes.count & writes.entry[i].slot = s
  end;
end;

-- slot table

procedure free_slot(s : slot_t);
begin
  slots[s].state := FREE;
  slots[s].sent := false;
  undefine slots[s].parts;
  slots[s].queued := false;
  slots[s].release_pending := false;
  undefine slots[s].pdu;
  undefine bank[s];
end;

function engine_on(s : slot_t) : boolean;
begin
  return engine.busy & engine.slot = s;
end;

-- A release that met the replay frees the slot now if the record is
-- complete, and otherwise when its last write lands.
procedure end_replay();
var s : slot_t;
begin
  s := engine.slot;
  undefine engine;
  engine.busy := false;
  if slots[s].release_pending & slots[s].state = COMPLETE then
    free_slot(s);
  end;
end;

function replayable(s : slot_t) : boolean;
begin
  return slots[s].state = COMPLETE | (slots[s].state = WRITTEN & slots[s].sent);
end;

procedure enqueue(s : slot_t; meant : pdu_t);
begin
  -- one place per slot, so a replay request never has to wait for room
  assert queue.count < SLOT_COUNT "replay queue full, rtx_ready would fall";
  queue.slot[queue.count] := s;
  queue.meant[queue.count] := meant;
  queue.count := queue.count + 1;
  slots[s].queued := true;
end;

procedure dequeue_at(position : position_t);
begin
  for i := 0 to SLOT_COUNT-2 do
    if i >= position & i + 1 < queue.count then
      queue.slot[i] := queue.slot[i+1];
      queue.meant[i] := queue.meant[i+1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
  undefine queue.meant[queue.count];
end;

function queue_position(s : slot_t) : position_t;
begin
  for i := 0 to SLOT_COUNT-1 do
    if i < queue.count then
      if queue.slot[i] = s then
        return i;
      end;
    end;
  end;
  error "queued bit set without a queue entry";
  return 0;
end;

function oldest_held(s : slot_t) : boolean;
begin
  return forall t : slot_t do
    (tcp[t].held & t != s) -> tcp[t].seen > tcp[s].seen
  end;
end;

-- Three peers: a TCP engine that only acknowledges, so every PDU must be
-- freed by ordinary releases; one that may also abort its connection; and
-- one whose peer window fills while the host suspends a task after the
-- first half of a PDU, so only a replay of that half can reopen it.
ruleset start_scenario : scenario_t do startstate
begin
  undefine rtx;
  undefine writes;
  undefine output;
  undefine fetch;
  undefine host_live;
  undefine host_replay;
  rtx.count := 0;
  writes.count := 0;
  output.count := 0;
  fetch.count := 0;
  host_live.count := 0;
  host_replay.count := 0;

  for s : slot_t do
    free_slot(s);
    undefine tcp[s];
    tcp[s].held := false;
    tcp[s].want := false;
  end;
  undefine queue;
  queue.count := 0;
  undefine engine;
  engine.busy := false;

  next_pdu := 0;
  undefine open;
  open_count := 0;
  host_pdu := 0;
  host_half := 1;
  task := RUNNING;

  scenario := start_scenario;
  undefine tcp_replay;
  tcp_replay.busy := false;
  tcp_abort := false;
  window_full := false;
  undefine lost_pdu;
end; end;

-- host

rule "host offers the next live burst"
  host_pdu < PDU_COUNT & host_live.count = 0 & task != SUSPENDED
==>
begin
  undefine host_live.entry[0];
  host_live.entry[0].kind := BURST;
  host_live.entry[0].pdu := host_pdu;
  host_live.entry[0].part := host_half;
  host_live.count := 1;
  if host_half = PART_COUNT then
    host_pdu := host_pdu + 1;
    host_half := 1;
  else
    host_half := host_half + 1;
  end;
end;

-- The peer stops acknowledging after a lost segment, the window fills, and
-- the host suspends the task before its second half until the window opens.
rule "host suspends the task after a first half"
  scenario = SUSPEND & task = RUNNING & host_pdu < PDU_COUNT & host_half = 2
==>
begin
  task := SUSPENDED;
  window_full := true;
  lost_pdu := host_pdu;
end;

rule "host resumes the task"
  task = SUSPENDED & !window_full
==>
begin
  task := RESUMED;
end;

rule "host answers a fetch request"
  fetch.count > 0 & payload_stream_ready()
==>
var request : message_t;
begin
  request := fetch.entry[0];
  pop(fetch);
  if ONE_HOST_STREAM then
    push(host_live, PAYLOAD, request.slot, request.pdu);
    host_live.entry[host_live.count-1].part := request.part;
  else
    push(host_replay, PAYLOAD, request.slot, request.pdu);
    host_replay.entry[host_replay.count-1].part := request.part;
  end;
end;

-- segmenter

ruleset s : slot_t do
  rule "segmenter builds a header and takes a free slot"
    next_pdu < PDU_COUNT & open_count < HEADER_AHEAD & slots[s].state = FREE
  ==>
  begin
    assert !engine_on(s) "slot given away during its replay";
    assert forall i : 0..CHANNEL_DEPTH-1 do
      i < rtx.count -> rtx.entry[i].slot != s
    end "slot given away while a request for its old PDU is in flight";

    slots[s].state := WRITTEN;
    slots[s].pdu := next_pdu;
    open[open_count].slot := s;
    open[open_count].pdu := next_pdu;
    open[open_count].phase := BUILT;
    open_count := open_count + 1;
    next_pdu := next_pdu + 1;
  end;
end;

-- Only the oldest open PDU is sent. Each part's record write is queued as
-- the part leaves, so the TCP engine can see a part whose record word is
-- still on its way to the bank.
rule "segmenter sends the header chunk"
  open_count > 0 & open[0].phase = BUILT & head_is_burst(open[0].pdu, 1)
  & room(output) & writes.count < WRITE_DEPTH
==>
var s : slot_t;
begin
  s := open[0].slot;
  open[0].phase := HEADER_SENT;
  slots[s].sent := true;
  slots[s].parts := 0;
  push_write(s, open[0].pdu, 0, false);
  push(output, LIVE, s, open[0].pdu);
  output.entry[output.count-1].part := 0;
end;

rule "segmenter sends the first half"
  open_count > 0 & open[0].phase = HEADER_SENT & head_is_burst(open[0].pdu, 1)
  & room(output) & writes.count < WRITE_DEPTH
==>
var s : slot_t;
begin
  s := open[0].slot;
  pop(host_live);
  open[0].phase := HALF_SENT;
  slots[s].parts := 1;
  push_write(s, open[0].pdu, 1, false);
  push(output, LIVE, s, open[0].pdu);
  output.entry[output.count-1].part := 1;
end;

rule "segmenter sends the second half and the data digest"
  open_count > 0 & open[0].phase = HALF_SENT & head_is_burst(open[0].pdu, 2)
  & room(output) & writes.count < WRITE_DEPTH
==>
var s : slot_t;
begin
  s := open[0].slot;
  pop(host_live);
  slots[s].parts := 2;
  push_write(s, open[0].pdu, 2, true);
  push(output, LIVE, s, open[0].pdu);
  output.entry[output.count-1].part := 2;
  output.entry[output.count-1].last := true;

  for i := 0 to HEADER_AHEAD-2 do
    open[i] := open[i+1];
  end;
  undefine open[HEADER_AHEAD-1];
  open_count := open_count - 1;
end;

-- record write queue and banks

-- A write lands in a bank in its own time, and the last one completes the
-- record. The cycle model bounds the wait.
rule "record write lands"
  writes.count > 0
==>
var w : message_t;
    s : slot_t;
begin
  w := writes.entry[0];
  s := w.slot;
  for i := 0 to WRITE_DEPTH-2 do
    writes.entry[i] := writes.entry[i+1];
  end;
  undefine writes.entry[WRITE_DEPTH-1];
  writes.count := writes.count - 1;

  bank[s][w.part] := w.pdu;
  if w.last then
    assert slots[s].state = WRITTEN "record completed on a slot that is not written";
    if slots[s].release_pending & !engine_on(s) then
      free_slot(s);
    else
      slots[s].state := COMPLETE;
    end;
  end;
end;

-- retransmit controller

-- rtx_ready is high whenever the block is enabled, so a request is taken
-- whatever the controller is doing
rule "controller accepts a request"
  rtx.count > 0
==>
var request : message_t;
    s : slot_t;
begin
  request := rtx.entry[0];
  s := request.slot;
  pop(rtx);

  if request.kind = REQ_REPLAY then
    if FETCH_ON_ACCEPT & replayable(s) then
      assert room(fetch) "fetch queue full, rtx_ready would fall";
      push(fetch, FETCH, s, request.pdu);
      fetch.entry[fetch.count-1].part := slots[s].parts;
    end;

    if !replayable(s) | slots[s].release_pending then
      -- dropped and reported (REPLAY_DROPPED)
    elsif slots[s].queued then
      assert queue.meant[queue_position(s)] = request.pdu "merged replays of two PDUs";
    else
      enqueue(s, request.pdu);
    end;
  else
    if slots[s].state = FREE then
      -- ignored
    else
      if slots[s].queued then
        dequeue_at(queue_position(s));
        slots[s].queued := false;
      end;
      if slots[s].state = WRITTEN | engine_on(s) then
        slots[s].release_pending := true;
      else
        free_slot(s);
      end;
    end;
  end;
end;

-- The slot's record writes that are still queued belong to parts already
-- sent, and a replay that read the bank now would find old words there. So
-- a replay waits at the head of the queue until its slot has no write
-- queued. The live PDU's later writes go to words beyond the replay's length.
rule "controller starts the oldest queued replay"
  !engine.busy & queue.count > 0 & room(output) & room(fetch)
  & !writes_queued(queue.slot[0])
==>
var s : slot_t;
    meant : pdu_t;
begin
  s := queue.slot[0];
  meant := queue.meant[0];
  dequeue_at(0);
  slots[s].queued := false;

  assert replayable(s) "queued replay of a slot that is not sent";
  assert slots[s].pdu = meant "replay would send the record of another PDU";

  -- full or partial, fixed here
  engine.busy := true;
  engine.slot := s;
  engine.pdu := meant;
  if slots[s].state = COMPLETE then
    engine.length := PART_COUNT;
  else
    engine.length := slots[s].parts;
  end;
  engine.next := 1;

  push(output, REPLAY, s, slots[s].pdu);
  output.entry[output.count-1].part := 0;
  if !isundefined(bank[s][0]) then
    output.entry[output.count-1].stored := bank[s][0];
  end;

  if engine.length = 0 then
    output.entry[output.count-1].last := true;
    end_replay();
  else
    output.entry[output.count-1].last := false;
    if !FETCH_ON_ACCEPT then
      push(fetch, FETCH, s, slots[s].pdu);
      fetch.entry[fetch.count-1].part := engine.length;
    end;
  end;
end;

procedure send_replay_half(var stream : channel_t);
var s : slot_t;
    half : half_t;
    payload : message_t;
begin
  s := engine.slot;
  half := engine.next;
  payload := stream.entry[0];
  assert payload.slot = s "payload tagged with another slot";
  assert payload.pdu = engine.pdu "payload of another PDU";
  assert slots[s].state != FREE & slots[s].pdu = engine.pdu
    "record changed during its replay";

  push(output, REPLAY, s, slots[s].pdu);
  output.entry[output.count-1].part := half;
  output.entry[output.count-1].payload := payload.pdu;
  if !isundefined(bank[s][half]) then
    output.entry[output.count-1].stored := bank[s][half];
  end;

  if half < engine.length then
    output.entry[output.count-1].last := false;
    engine.next := half + 1;
  else
    output.entry[output.count-1].last := true;
    pop(stream);
    end_replay();
  end;
end;

rule "controller sends the next half of the replay"
  engine.busy & room(output)
  & (ONE_HOST_STREAM -> head_is(host_live, PAYLOAD))
  & (!ONE_HOST_STREAM -> head_is(host_replay, PAYLOAD))
==>
begin
  if ONE_HOST_STREAM then
    send_replay_half(host_live);
  else
    send_replay_half(host_replay);
  end;
end;

-- TCP engine

procedure tcp_replay_ends(s : slot_t; half : part_t);
begin
  undefine tcp_replay;
  tcp_replay.busy := false;
  if tcp[s].held then
    tcp[s].want := false;
    if window_full & tcp[s].seen = lost_pdu & half > 0 then
      window_full := false;
      undefine lost_pdu;
    end;
  end;
end;

rule "TCP engine receives a word"
  output.count > 0
==>
var word : message_t;
    s : slot_t;
begin
  word := output.entry[0];
  s := word.slot;
  pop(output);

  switch word.kind
  case LIVE:
    if word.part = 0 then
      assert !tcp[s].held "slot given to a new PDU while the TCP engine holds it";
      tcp[s].seen := word.pdu;
      tcp[s].held := true;
      tcp[s].parts := 0;
      tcp[s].want := false;
    elsif tcp[s].held then
      assert tcp[s].seen = word.pdu "live half of another PDU";
      assert word.part = tcp[s].parts + 1 "output words out of order";
      tcp[s].parts := word.part;
    end;

  case REPLAY:
    if word.part = 0 then
      assert !tcp_replay.busy "output words out of order";
      if tcp[s].held then
        assert !isundefined(word.stored) & word.stored = tcp[s].seen
          "replay sends a stale header, tuple or digest";
        assert word.last -> tcp[s].parts = 0
          "replay ends short of what was sent live when it started";
      end;
      if word.last then
        tcp_replay_ends(s, 0);
      else
        tcp_replay.busy := true;
        tcp_replay.slot := s;
        tcp_replay.next := 1;
        if tcp[s].held then
          tcp_replay.limit := tcp[s].parts;
        end;
      end;
    else
      assert tcp_replay.busy & tcp_replay.slot = s & tcp_replay.next = word.part
        "output words out of order";
      if tcp[s].held & !isundefined(tcp_replay.limit) then
        assert word.part <= tcp_replay.limit
          "replay sends beyond what was sent live when it started";
        assert word.last -> word.part = tcp_replay.limit
          "replay ends short of what was sent live when it started";
        assert !isundefined(word.stored) & word.stored = tcp[s].seen
          "replay sends a stale header, tuple or digest";
        assert word.payload = tcp[s].seen "replayed payload of another PDU";
      end;
      if word.last then
        tcp_replay_ends(s, word.part);
      elsif word.part < PART_COUNT then
        tcp_replay.next := word.part + 1;
      end;
    end;

  else
    error "unexpected word on the output stream";
  end;
end;

ruleset s : slot_t do
  -- Replays may repeat, and may name a PDU that has been sent only in part.
  rule "TCP engine asks for a replay"
    tcp[s].held & rtx.count < REQUEST_DEPTH
  ==>
  begin
    push(rtx, REQ_REPLAY, s, tcp[s].seen);
    tcp[s].want := true;
  end;

  -- Cumulative acknowledgement releases the oldest PDU first, once it has
  -- been seen whole and any replay it waits for has arrived. After an abort
  -- every PDU the engine holds may be released at once, whole or not.
  rule "TCP engine releases a PDU"
    tcp[s].held & rtx.count < REQUEST_DEPTH
    & (tcp_abort | (tcp[s].parts = PART_COUNT & !tcp[s].want & oldest_held(s)))
  ==>
  begin
    push(rtx, REQ_RELEASE, s, tcp[s].seen);
    tcp[s].held := false;
    undefine tcp[s].parts;
    tcp[s].want := false;
    if !STALE_RELEASES then
      undefine tcp[s].seen;
    end;
  end;

  rule "TCP engine repeats a release"
    STALE_RELEASES & !tcp[s].held & !isundefined(tcp[s].seen) & rtx.count < REQUEST_DEPTH
  ==>
  begin
    push(rtx, REQ_RELEASE, s, tcp[s].seen);
  end;
end;

rule "TCP engine aborts the connection"
  scenario = ABORT & !tcp_abort
==>
begin
  tcp_abort := true;
end;

-- end of a run

function finished() : boolean;
begin
  return next_pdu = PDU_COUNT & open_count = 0 & host_pdu = PDU_COUNT
    & rtx.count = 0 & writes.count = 0 & output.count = 0
    & fetch.count = 0 & host_live.count = 0 & host_replay.count = 0
    & !engine.busy & queue.count = 0 & !tcp_replay.busy & !window_full
    & (forall s : slot_t do slots[s].state = FREE & !tcp[s].held end);
end;

rule "run finished"
  finished()
==>
begin
end;

-- properties

invariant "queued bit matches the queue"
  forall s : slot_t do
    slots[s].queued
    = (exists i : 0..SLOT_COUNT-1 do i < queue.count & queue.slot[i] = s end)
  end;

invariant "one queue place per slot"
  forall i : 0..SLOT_COUNT-1 do
    forall j : 0..SLOT_COUNT-1 do
      (i < j & j < queue.count) -> queue.slot[i] != queue.slot[j]
    end
  end;

invariant "record writes and replay reads only in a slot their PDU holds"
  (forall i : 0..WRITE_DEPTH-1 do
     i < writes.count
     -> (slots[writes.entry[i].slot].state = WRITTEN
         & slots[writes.entry[i].slot].pdu = writes.entry[i].pdu)
   end)
  & (engine.busy -> (slots[engine.slot].state != FREE
                     & slots[engine.slot].pdu = engine.pdu));

invariant "only sent slots are queued or replayed"
  forall s : slot_t do
    ((slots[s].queued | engine_on(s)) -> replayable(s))
    & (slots[s].queued -> !slots[s].release_pending)
  end;

invariant "a release waits only for the last record write or the running replay"
  forall s : slot_t do
    slots[s].release_pending -> (slots[s].state = WRITTEN | engine_on(s))
  end;

invariant "a slot the TCP engine holds belongs to the PDU it saw"
  forall s : slot_t do
    tcp[s].held -> (slots[s].state != FREE & slots[s].pdu = tcp[s].seen)
  end;

invariant "the replay stream holds only payload of the running replay"
  (host_replay.count > 0 -> (engine.busy & host_replay.entry[0].slot = engine.slot
                             & host_replay.entry[0].pdu = engine.pdu))
  & host_replay.count + fetch.count <= 1;

invariant "the live stream holds no payload but the running replay's"
  forall i : 0..CHANNEL_DEPTH-1 do
    (i < host_live.count & host_live.entry[i].kind = PAYLOAD)
    -> (engine.busy & host_live.entry[i].slot = engine.slot)
  end;

cover "live burst stalls with every slot taken while a replay runs"
  (forall s : slot_t do slots[s].state != FREE end)
  & head_is(host_live, BURST) & open_count = 0 & engine.busy;

cover "release arrives during a full replay"
  exists s : slot_t do
    engine_on(s) & slots[s].state = COMPLETE & slots[s].release_pending
  end;

cover "release arrives while the record is written"
  exists s : slot_t do slots[s].state = WRITTEN & slots[s].release_pending end;

cover "replay queued behind the running replay of the same slot"
  exists s : slot_t do engine_on(s) & slots[s].queued end;

cover "replay of a header chunk alone"
  exists i : 0..CHANNEL_DEPTH-1 do
    i < output.count & output.entry[i].kind = REPLAY
    & output.entry[i].part = 0 & output.entry[i].last
  end;

cover "replay waits for a queued tuple write of its slot"
  !engine.busy & queue.count > 0
  & (exists i : 0..WRITE_DEPTH-1 do
       i < writes.count & writes.entry[i].slot = queue.slot[0]
       & writes.entry[i].part > 0
     end);

cover "live PDU goes on during its own partial replay"
  engine.busy & engine.length < slots[engine.slot].parts;

cover "record completes during its own partial replay"
  engine.busy & engine.length < PART_COUNT
  & slots[engine.slot].state = COMPLETE;

cover "release arrives during a partial replay while the record is written"
  engine.busy & engine.length < PART_COUNT
  & slots[engine.slot].state = WRITTEN & slots[engine.slot].release_pending;

cover "second replay queued behind a partial replay of the same slot"
  engine.busy & engine.length < PART_COUNT & slots[engine.slot].queued;

cover "partial replay reopens the window while the task is suspended"
  task = SUSPENDED & !window_full;

liveness "every run can finish" finished();
