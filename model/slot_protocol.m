-- Retransmit slot protocol as messages between the segmenter, the TCP engine,
-- the retransmit controller and the host

const
  SLOT_COUNT : 3;
  PDU_COUNT : 5;
  HEADER_AHEAD : 2;
  CHANNEL_DEPTH : 2;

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

  kind_t : enum {
    REQ_REPLAY, REQ_RELEASE,
    RECORD_DONE,
    LIVE_WORD, PAYLOAD,
    FETCH,
    LIVE_FIRST, LIVE_LAST, REPLAY_HEADER, REPLAY_DATA
  };

  -- pdu is the PDU that the sender means (request), whose record is carried
  -- (output) or whose payload is carried (host streams)
  message_t : record
    kind : kind_t;
    slot : slot_t;
    pdu : pdu_t;
    payload : pdu_t;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    entry : array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  slot_state_t : enum { FREE, WRITTEN, COMPLETE };

  slot_entry_t : record
    state : slot_state_t;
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
  end;

  open_phase_t : enum { BUILT, SENDING, SENT };

  open_pdu_t : record
    slot : slot_t;
    pdu : pdu_t;
    phase : open_phase_t;
  end;

  tcp_slot_t : record
    seen : pdu_t;
    held : boolean;
    whole : boolean;
    want : boolean;
  end;

var
  -- channels
  rtx : channel_t;
  record_done : channel_t;
  output : channel_t;
  fetch : channel_t;
  host_live : channel_t;
  host_replay : channel_t;

  -- retransmit controller
  slots : array [slot_t] of slot_entry_t;
  queue : queue_t;
  engine : engine_t;

  -- segmenter
  next_pdu : pdu_index_t;
  open : array [0..HEADER_AHEAD-1] of open_pdu_t;
  open_count : 0..HEADER_AHEAD;

  -- host
  host_next_live : pdu_index_t;

  -- TCP engine
  tcp : array [slot_t] of tcp_slot_t;
  tcp_may_abort : boolean;
  tcp_abort : boolean;

-- channel access

function room(c : channel_t) : boolean;
begin
  return c.count < CHANNEL_DEPTH;
end;

procedure push(var c : channel_t; kind : kind_t; slot : slot_t; pdu : pdu_t);
begin
  assert c.count < CHANNEL_DEPTH "channel overflow";
  c.entry[c.count].kind := kind;
  c.entry[c.count].slot := slot;
  c.entry[c.count].pdu := pdu;
  undefine c.entry[c.count].payload;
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

function payload_stream_ready() : boolean;
begin
  if ONE_HOST_STREAM then
    return room(host_live);
  else
    return room(host_replay);
  end;
end;

-- slot table

procedure free_slot(s : slot_t);
begin
  slots[s].state := FREE;
  slots[s].queued := false;
  slots[s].release_pending := false;
  undefine slots[s].pdu;
end;

function engine_on(s : slot_t) : boolean;
begin
  return engine.busy & engine.slot = s;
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

-- Two TCP engines: one that only acknowledges, so every PDU must be freed by
-- ordinary releases, and one that may also abort its connection.
ruleset may_abort : boolean do startstate
begin
  undefine rtx;
  undefine record_done;
  undefine output;
  undefine fetch;
  undefine host_live;
  undefine host_replay;
  rtx.count := 0;
  record_done.count := 0;
  output.count := 0;
  fetch.count := 0;
  host_live.count := 0;
  host_replay.count := 0;

  for s : slot_t do
    free_slot(s);
    undefine tcp[s].seen;
    tcp[s].held := false;
    tcp[s].whole := false;
    tcp[s].want := false;
  end;
  undefine queue;
  queue.count := 0;
  engine.busy := false;
  undefine engine.slot;
  undefine engine.pdu;

  next_pdu := 0;
  undefine open;
  open_count := 0;
  host_next_live := 0;
  tcp_may_abort := may_abort;
  tcp_abort := false;
end; end;

-- host

rule "host offers the first word of the next live PDU"
  host_next_live < PDU_COUNT & host_live.count = 0
==>
begin
  host_live.entry[0].kind := LIVE_WORD;
  host_live.entry[0].pdu := host_next_live;
  host_live.count := 1;
  host_next_live := host_next_live + 1;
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
  else
    push(host_replay, PAYLOAD, request.slot, request.pdu);
  end;
end;

-- segmenter

ruleset s : slot_t do
  rule "segmenter builds a header and takes a free slot"
    next_pdu < PDU_COUNT & open_count < HEADER_AHEAD
    & head_is(host_live, LIVE_WORD) & slots[s].state = FREE
  ==>
  begin
    assert host_live.entry[0].pdu = next_pdu "host word of another PDU";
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
    pop(host_live);
  end;
end;

ruleset i : 0..HEADER_AHEAD-1 do
  rule "segmenter sends the first word of a PDU"
    i < open_count & open[i].phase = BUILT & room(output)
    & (i = 0 | open[i-1].phase = SENT)
  ==>
  begin
    open[i].phase := SENDING;
    push(output, LIVE_FIRST, open[i].slot, open[i].pdu);
  end;

  rule "segmenter sends the last byte of a PDU"
    i < open_count & open[i].phase = SENDING & room(output)
  ==>
  begin
    open[i].phase := SENT;
    push(output, LIVE_LAST, open[i].slot, open[i].pdu);
  end;
end;

-- The last record write (data digest) lands after the last byte has left,
-- and records complete in PDU order because the write queue is a FIFO.
rule "segmenter's last record write lands"
  open_count > 0 & open[0].phase = SENT & room(record_done)
==>
begin
  push(record_done, RECORD_DONE, open[0].slot, open[0].pdu);
  for i := 0 to HEADER_AHEAD-2 do
    open[i] := open[i+1];
  end;
  undefine open[HEADER_AHEAD-1];
  open_count := open_count - 1;
end;

-- retransmit controller

rule "controller marks a record complete"
  record_done.count > 0
==>
var s : slot_t;
begin
  s := record_done.entry[0].slot;
  pop(record_done);
  assert slots[s].state = WRITTEN "record completed on a slot that is not written";
  if slots[s].release_pending then
    free_slot(s);
  else
    slots[s].state := COMPLETE;
  end;
end;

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
    if FETCH_ON_ACCEPT then
      assert room(fetch) "fetch queue full, rtx_ready would fall";
      push(fetch, FETCH, s, request.pdu);
    end;

    if slots[s].state != COMPLETE | slots[s].release_pending then
      -- dropped and reported (REPLAY_DROPPED)
    elsif slots[s].queued then
      assert queue.meant[queue_position(s)] = request.pdu "merged replays of two PDUs";
    else
      enqueue(s, request.pdu);
    end;
  else
    if slots[s].state = FREE then
      -- ignored
    elsif slots[s].state = WRITTEN then
      slots[s].release_pending := true;
    else
      if slots[s].queued then
        dequeue_at(queue_position(s));
        slots[s].queued := false;
      end;
      if engine_on(s) then
        slots[s].release_pending := true;
      else
        free_slot(s);
      end;
    end;
  end;
end;

rule "controller starts the oldest queued replay"
  !engine.busy & queue.count > 0 & room(output) & room(fetch)
==>
var s : slot_t;
    meant : pdu_t;
begin
  s := queue.slot[0];
  meant := queue.meant[0];
  dequeue_at(0);
  slots[s].queued := false;

  assert slots[s].state = COMPLETE "queued replay of a slot that is not complete";
  assert slots[s].pdu = meant "replay would send the record of another PDU";

  engine.busy := true;
  engine.slot := s;
  engine.pdu := meant;
  push(output, REPLAY_HEADER, s, slots[s].pdu);
  if !FETCH_ON_ACCEPT then
    push(fetch, FETCH, s, slots[s].pdu);
  end;
end;

procedure finish_replay(var stream : channel_t);
var s : slot_t;
    payload : pdu_t;
begin
  s := engine.slot;
  payload := stream.entry[0].pdu;
  assert stream.entry[0].slot = s "payload tagged with another slot";
  assert payload = engine.pdu "payload of another PDU";
  assert slots[s].state = COMPLETE & slots[s].pdu = engine.pdu
    "record changed during its replay";
  pop(stream);

  push(output, REPLAY_DATA, s, slots[s].pdu);
  output.entry[output.count-1].payload := payload;

  engine.busy := false;
  undefine engine.slot;
  undefine engine.pdu;
  if slots[s].release_pending then
    free_slot(s);
  end;
end;

rule "controller sends the replay payload and ends the replay"
  engine.busy & room(output)
  & (ONE_HOST_STREAM -> head_is(host_live, PAYLOAD))
  & (!ONE_HOST_STREAM -> head_is(host_replay, PAYLOAD))
==>
begin
  if ONE_HOST_STREAM then
    finish_replay(host_live);
  else
    finish_replay(host_replay);
  end;
end;

-- TCP engine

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
  case LIVE_FIRST:
    assert !tcp[s].held "slot given to a new PDU while the TCP engine holds it";
    tcp[s].seen := word.pdu;
    tcp[s].held := true;
    tcp[s].whole := false;
    tcp[s].want := false;
  case LIVE_LAST:
    if tcp[s].held then
      assert tcp[s].seen = word.pdu "last byte of another PDU";
      tcp[s].whole := true;
    end;
  case REPLAY_HEADER:
    if tcp[s].held then
      assert tcp[s].seen = word.pdu "replayed header of another PDU";
    end;
  case REPLAY_DATA:
    if tcp[s].held then
      assert tcp[s].seen = word.pdu "replayed tuples or digest of another PDU";
    end;
    assert word.payload = word.pdu "replayed payload of another PDU";
    tcp[s].want := false;
  else
    error "unexpected word on the output stream";
  end;
end;

ruleset s : slot_t do
  -- Replays may repeat, and may name a PDU whose last byte has not been seen.
  -- Only a replay of a whole PDU is waited for.
  rule "TCP engine asks for a replay"
    tcp[s].held & rtx.count < REQUEST_DEPTH
  ==>
  begin
    push(rtx, REQ_REPLAY, s, tcp[s].seen);
    if tcp[s].whole then
      tcp[s].want := true;
    end;
  end;

  -- Cumulative acknowledgement releases the oldest PDU first, and only once
  -- any replay it waits for has arrived. After an abort every PDU the engine
  -- holds may be released at once, whole or not.
  rule "TCP engine releases a PDU"
    tcp[s].held & rtx.count < REQUEST_DEPTH
    & (tcp_abort | (tcp[s].whole & !tcp[s].want & oldest_held(s)))
  ==>
  begin
    push(rtx, REQ_RELEASE, s, tcp[s].seen);
    tcp[s].held := false;
    tcp[s].whole := false;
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
  tcp_may_abort & !tcp_abort
==>
begin
  tcp_abort := true;
end;

-- end of a run

function finished() : boolean;
begin
  return next_pdu = PDU_COUNT & open_count = 0
    & rtx.count = 0 & record_done.count = 0 & output.count = 0
    & fetch.count = 0 & host_live.count = 0 & host_replay.count = 0
    & !engine.busy & queue.count = 0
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

invariant "only complete slots are queued or replayed"
  forall s : slot_t do
    ((slots[s].queued | engine_on(s)) -> slots[s].state = COMPLETE)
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
  & head_is(host_live, LIVE_WORD) & open_count < HEADER_AHEAD & engine.busy;

cover "release arrives during a replay"
  exists s : slot_t do engine_on(s) & slots[s].release_pending end;

cover "release arrives while the record is written"
  exists s : slot_t do slots[s].state = WRITTEN & slots[s].release_pending end;

cover "replay queued behind the running replay of the same slot"
  exists s : slot_t do engine_on(s) & slots[s].queued end;

cover "replay of a written slot is dropped"
  exists i : 0..CHANNEL_DEPTH-1 do
    i < rtx.count & rtx.entry[i].kind = REQ_REPLAY
    & slots[rtx.entry[i].slot].state = WRITTEN
  end;

liveness "every run can finish" finished();
