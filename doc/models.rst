Protocol models
===============

The retransmit slots are the one place in the block where requests from
three sides meet on common state. The segmenter takes and writes slots, the
TCP engine replays and releases them, and the replay engine reads them back
while record writes wait for the same single-port banks. We checked the slot
protocol and the pipeline that carries it with two Murphi models, written at
the same time as the RTL of ``u_rtx`` rather than before it. The rules they
settled were then carried into that RTL and into the specification. Both
models were extended later for partial replays, the replays of a slot whose
PDU has been sent only in part. Both live in ``model/`` and run with ``make
model`` (rumur, outside CI).

The slot protocol as messages
-----------------------------

``model/slot_protocol.m`` has five agents that talk only through FIFO
channels. The segmenter builds a header one PDU ahead and takes a free slot
for it, then sends the PDU as a header chunk and two payload halves. Each
part queues its record write as it leaves: the BHS with the header digest,
the first half's tuple, and the second half's tuple with the data digest.
The record write queue lands these writes in the banks in order, and the
last one completes the record. The TCP engine sees each part on the output
stream and sends replay and release requests. The retransmit controller
holds the slot table (free, written, sent, halves sent, complete, queued,
release pending), the replay queue with one place per slot, and one replay
engine. The host sends each half as a live burst and answers each fetch
request on ``host_replay_req`` with that PDU's payload on the replay stream.
A message that the receiving agent does not expect in its current state
fails an assertion.

Each PDU carries its number as its identity. The slot stores it, every
record word in the bank stores the number of the PDU that wrote it, the
host's payload carries it, and every request carries the number of the PDU
that the TCP engine meant. A freed slot loses its bank words, so a replay
that reads a word before its write has landed sends an unknown value, which
the TCP engine reports as stale.

The TCP engine may ask for a replay of any PDU it holds, as often as it
likes, from the moment it has seen the header chunk. It waits for every
replay it asked for, releases PDUs oldest first and only once it has seen
both halves, as cumulative acknowledgement does. It keeps its own count of
the halves it has seen live, and because live and replay words share one
FIFO output, that count at the arrival of a replay header is what was sent
when the replay started. There are three start states:

- The TCP engine only acknowledges.
- The TCP engine may abort its connection at any time and then release
  whatever it holds, whole or not.
- The peer's window fills. After the host has offered the first half of a
  PDU it suspends the task, and the TCP engine takes the first segment as
  lost. The host resumes only when a replay of that PDU that carries the
  first half has reached the TCP engine. This is the case in which the old
  rule, which dropped every replay of a written slot, hung the connection.

The model runs with 2 slots and 4 PDUs of one connection. Because written
slots can now be replayed, two slots already give a running replay, a
second replay queued and both slots written, and four PDUs use each slot
twice. With 3 slots and 5 PDUs the search had passed 9 million states after
four minutes without reaching the liveness proof.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - Every queued record write and the running replay belong to a slot
       that still holds their PDU, so a slot is never freed or reallocated
       while its live PDU still writes or its replay still reads. A slot is
       never given to a new PDU while a request for its old PDU is on the
       way. A slot that the TCP engine holds always belongs to the PDU it
       saw there.
   * - data
     - Every replay sends exactly the halves that the TCP engine had seen
       live when the replay started, never more and never fewer. The
       replayed header, tuples and digests are the ones written by the PDU
       the TCP engine meant (never a stale word), and so is the host
       payload.
   * - order
     - Live halves of a PDU arrive in order, replays do not overlap on the
       output and each sends its halves in order. Replays start in queue
       order, and merging and removal keep one place per slot with the
       queued bits right. The replay stream holds only payload of the
       running replay, and at most one fetch request is outstanding, so the
       host's answers come in request order.
   * - deadlock
     - From every state a run can finish with every slot free, in all three
       start states. In the suspended case that means a partial replay of
       the half-sent PDU gets through while the live PDU cannot go on. No
       state other than the finished one is without a move. Covers show the
       R1 case (every slot taken, the live burst stalled for a slot and a
       replay running) and each partial replay case below.
   * - ``rtx_ready``
     - Every request is taken at once, and the replay queue never lacks room.

Covers show that these cases are reached: a header-only replay, a replay
waiting for a queued tuple write of its slot, the live PDU sending its
second half during its own partial replay, the record completing during a
partial replay, a release during a partial replay while the record is still
written, a second replay queued behind a partial replay of the same slot,
and the window reopened while the task is suspended.

We had to decide the following while writing the model:

- When a slot is sent. The model sets it, and queues the part's record
  write, in the step in which the part goes onto the output. In the block
  the record tap sees a beat before it is transferred, so its writes are
  queued no later than that.
- Where the replay waits for its record. A replay at the head of the queue
  starts only when no record write of its slot is queued. The writes that
  the live PDU queues after the start belong to halves beyond the replay's
  length (or to the data digest, which a partial replay does not send), so
  a running replay never waits.
- When the length is fixed. The replay takes the halves sent when it
  starts, not when it is accepted, so a merged or repeated request is
  served by the newest length.
- Who waits for what at a release. A release that meets a partial replay
  leaves the slot pending, and whichever of the replay's end and the
  record's last write comes second frees it.

The model leaves out the following:

- Connections. A request and a slot carry none, and the two slots written at
  once come from the header built ahead.
- Replay bursts and chunk boundaries. A replay's payload is one message, a
  PDU has two halves rather than bursts of any length, and live and replay
  words share one output channel in any order.
- Bank arbitration. A record write lands in its own time (the cycle model
  bounds the wait).
- Core reset, memory test, ENABLE and the error counters. A stray payload
  word is an error here rather than a ``REPLAY_STRAY`` count.

The replay pipeline, cycle by cycle
-----------------------------------

``model/replay_pipeline.m`` fires one rule per core clock cycle. The rule
updates every register from the state before the edge, as the RTL will. Its
inputs are chosen freely in every cycle: the content of the east-edge request
register (any replay or release of any slot, or none), one segmenter action
(take a free slot, or push the next record write of a written slot), a live
chunk starting or ending, and the replay payload reaching a sector end or its
end.

The state is the replay queue with its queued bits, the replay engine, the
bank pipeline (address, read data, rebuilt BHS word, output register), the
four-entry record write queue, and the slot table with its queued and
release-pending bits and the count of record writes queued by the live PDU.
A PDU queues three writes: the header words with the header digest, one
tuple, and the data digest into word 6 with its last byte. The slot is sent
from its first write on. A replay reads record word 7 first, then word 24,
words 2 to 5 and word 6, and one tuple during the payload. A partial replay
reads the tuple only when it had been sent when the replay started, and
takes only the header digest from word 6. The first read is made straight
from the request register when the queue is empty and the engine and output
are idle. No replay starts while a record write of its slot is queued. The
write queue head goes to its bank in a cycle unless a replay reads that
bank, and the live path stalls while the queue is full. A slot becomes
complete when its word 6 write reaches the bank.

.. list-table:: Checks of the cycle model
   :header-rows: 1

   * - Property
     - Check
   * - banks
     - A bank serves at most one access in a cycle.
   * - data
     - A replay read never reads a record word that is still in the write
       queue, except a first read whose data is discarded. A record write
       lands in a slot that is being replayed only in a word that the
       replay does not read (the tuple and data digest after a partial
       replay's length).
   * - write queue
     - The head waits at most 7 cycles for its bank, and the model reaches 7.
   * - latency
     - With the queue empty, no replay running and no live chunk, a replay
       of a complete slot, or of a sent slot with no record write queued,
       transfers its first word exactly 5 cycles after E0, or 6 when the
       head of the write queue is for the slot's bank. With k writes up to
       and including the slot's last queued write, it takes exactly 5 + k
       cycles. The model reaches 5, 6 and 7.
   * - ``rtx_ready``
     - A request may arrive in every cycle, each is handled in its cycle, and
       the replay queue never lacks room.
   * - slot table
     - Queued bits match the queue. Only complete or sent slots are queued
       or replayed. A release waits only for a word 6 write or a running
       replay. No record write is queued for a slot that is not written.
   * - deadlock
     - From every state the pipeline can drain (queue and write queue empty,
       engine idle). No state has only moves that return to it.

Covers show a replay waiting for its own slot's writes, a live record
write queued during its own partial replay, a release during a partial
replay while the record is written, and the record completing during a
partial replay.

For partial replays we had to decide the following in this model:

- Both start paths wait. The start from the queue and the first read from
  the request register each check the start slot against every entry of the
  write queue, and the partial replay's length comes from the slot table
  before the edge.
- A write may not land in a word that the running replay still has to read,
  even when it would land before the read. The model lets the first sector
  end come in any cycle, so it cannot rely on the 64 payload words that the
  block has before its first tuple read.
- The latency figure is taken only in the quiet case. A record write queued
  while the figure is taken ends the measurement.

The model leaves out the following:

- Bank count. It has two banks of two slots, which keeps both a write in the
  replayed bank and a write in the other bank. Banks, and slots within a
  bank, are symmetric in the model.
- Separate record writes. A PDU makes three writes, so the write queue
  fills less often than in the block, where each live beat writes one word.
  The model shows 5 + k up to 7 cycles. In the block the slot's own writes
  can fill all four places, and the same rule gives 9.
- A second written slot. One slot is written at a time (the message model
  has the header built ahead), so the write queue holds the writes of one
  slot, and a replay of a sent slot never waits behind another slot's
  writes. A replay of a complete slot still meets the written slot's writes
  in its bank. For the same reason the kept model cannot show that the
  first read from the request register needs its own check of the slot's
  writes, and a copy with two written slots shows it (see below). With two written slots the search passed two million states
  in five minutes, and with their writes kept in PDU order it still needed
  more than five minutes for the liveness proof.
- Which record write ended a latency measurement. Any record write queued
  during the measurement ends it, because live traffic is not the quiet
  case that the figure is for.
- The output after the header chunk. ``tcp_tready`` is held high, payload
  chunks are not modelled, and a live chunk is only a flag that holds the
  output.
- The PDU identity and the host, which are in the message model.
- Reset, memory test and ENABLE.

Rules the models settled
------------------------

The specification left these open. Each is now part of the slot rules in the
interface specification and has a bench case.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bench case
   * - A release of a written slot takes effect when the slot's word 6 write
       reaches its bank, after the PDU's last byte.
     - Release a slot while its PDU is sent, with the segmenter waiting for a
       free slot. The next PDU takes that slot only after the old PDU's last
       word, and a replay of the new PDU sends its own header and digests.
   * - A replay is checked against the slot table when it starts. A replay
       of a written slot whose header chunk has not started is dropped. One
       of a written and sent slot is queued like one of a complete slot, and
       waits only for the slot's header record.
     - ``rtx_stress`` replays written, sent slots at random points of their
       PDUs and checks every replay and ``DROP_COUNT`` against the model.
       Each is sent in part, or whole once the PDU's last byte has gone out.
   * - A replay of a slot whose release is pending is dropped and reported,
       as for a free slot.
     - Replay slot s, release s during its replay, then replay s again. One
       replay is sent, ``DROP_COUNT`` rises by one and s is free at the end.
   * - A release is applied to the slot as it stands after the edge. One that
       meets the end of the slot's replay, or the landing of its word 6
       write, frees the slot at once.
     - Release a replayed slot at the edge at which its replay's last word
       is transferred. Sweep a release of a written slot from 2 cycles before
       to 40 cycles after its PDU's last word. In every case ``SLOTS_BUSY``
       clears once and the slot is reused.
   * - A release in the request register wins over the start of the same
       slot's queued replay in that cycle. Nothing is sent. A replay queued
       behind a running replay starts at the edge after that replay's last
       word is transferred, and one that waits only for a live chunk in
       flight has already started.
     - ``queued_replay_end`` queues a replay of s behind a running replay of
       another slot and releases s while the TCP engine holds that replay's
       last word. No replay header or fetch request of s follows and s is
       free. A release at the very edge of the last word is not run.
   * - A replay request that finds its slot queued is merged, also in the
       cycle before that queued replay starts.
     - ``queued_replay_end`` queues a repeat of s behind s's own running
       replay and sends a third replay of s while the last word is held.
       Two replays of s are sent for the three requests.
   * - The first read of a replay that starts from the request register is
       made before the slot check and discarded when the check fails. It
       yields to a record write waiting at the head of the write queue for
       the same bank, and the replay then starts from the queue. Every other
       replay read wins its bank.
     - With a record write waiting for the slot's bank, the first word
       leaves 6 cycles after E0. Replay requests for a free slot in every
       cycle, while a PDU is written to a slot in that bank, drop every
       request and still let the PDU complete.
   * - A record write waits at most 7 cycles for its bank, the reads of one
       header chunk (words 7, 24, 2 to 5 and 6).
     - An assertion on the write queue head in the RTL.
   * - A live chunk does not start in a cycle in which a replay can start,
       including a replay still in the request register.
     - A live burst that arrives with an uncontended replay. The header chunk
       goes first at E5 and the live chunk follows it. ``replay_after_chunk``
       requests a replay 1 to 3 edges after a live chunk ends with the next
       live chunk ready, and queues a replay behind a running one with a live
       burst waiting. The header chunk goes first in every case.
   * - The TCP engine sends one release for each PDU it has seen and no
       request for that slot until it sees the slot's next PDU.
     - Release slot s twice while the segmenter waits for a slot. The second
       release frees the next PDU's slot when that PDU ends, which the bench's
       TCP engine model must never do.

Partial replays brought the rules below. The interface specification states
the last two, apart from the release in the landing cycle, and the first
three are not yet in it. The bench runs the third in ``rtx_stress``. For the
others, the second column gives the sequence that one should run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bench case
   * - A replay, from the queue or straight from the request register, does
       not start while a record write of its slot is in the write queue.
       Replays behind it wait with it. The first read's yield to a write at
       the head of the queue for its bank is not enough, because the slot's
       own write can sit behind a write for another bank.
     - Fill the write queue with record writes of a slot in another bank,
       send the header chunk of a PDU in slot s, and replay s at the edge
       after its first word. The replay sends the new BHS and header
       digest, never those of the slot's previous PDU.
   * - A replay of a sent slot whose own record writes are queued, with
       nothing else in the way, transfers its first word 5 + k cycles after
       E0, where k counts the queued writes up to and including the slot's
       last one (at most 9 cycles with four places).
     - Replay a slot at the edge after its header chunk's first word, with
       one to four record writes queued, and measure E0 to the first word.
   * - A release of a written slot also removes a queued replay of it.
     - Queue a replay of a written, sent slot behind a running replay of
       another slot, then release it. Nothing of it is sent, and the slot is
       freed when its record completes.
   * - A release that meets a partial replay frees the slot at the later of
       the replay's end and the landing of the word 6 write, also when both
       fall in one cycle or the release arrives in the landing cycle.
     - Release a slot during its partial replay, with the live PDU resumed,
       and sweep the second half's end from before to after the replay's
       end. ``SLOTS_BUSY`` clears once, after both.
   * - A partial replay sends what had been sent when it started, and the
       live PDU goes on beside it. A later replay sends what has been sent
       by then.
     - Suspend the task after 4,096 bytes of an 8 KB PDU, replay its slot
       twice, resume the task during the first replay. The first replay
       sends 4,096 bytes and 8 tuples, the second the whole PDU once the
       record is complete.

Counterexamples
---------------

The message model passed at its first complete run. Its three switches put
back hazards that the plan had already removed, to show that the checks still
see them. The cycle model found five faults in our first version of the
pipeline. Four of them have a switch, and ``make model`` runs every switch
and expects each to fail with its own message.

.. list-table::
   :header-rows: 1

   * - Switch
     - Sequence
     - Fixed by
   * - ``FREE_AT_LAST_BYTE``
     - Slot A is taken and written, and a release of A comes while it is
       written. A's word 6 write enters the write queue with the last byte
       and A is freed while that write still waits. The next PDU to take A
       would be marked complete by the old write.
     - freeing at the word 6 landing
   * - ``LANDING_MISSES_RELEASE``
     - A release of A sits in the request register in the cycle in which A's
       word 6 write lands. The landing marks A complete, the release sets the
       pending bit, and nothing clears it, so A is never freed.
     - applying a release after the edge
   * - ``END_MISSES_RELEASE``
     - The same with the last cycle of A's replay.
     - applying a release after the edge
   * - none
     - A replay of A waits in the queue behind a live chunk, and a release of
       A is accepted as the chunk ends. In the next cycle the queue starts A
       while the release removes it and frees A, so the engine replays a
       free slot.
     - release wins over the start (the after-edge rule alone would also
       close it, so no switch shows it)
   * - ``FIRST_READ_ALWAYS_WINS``
     - A PDU is written to slot A. The TCP engine asks for a replay of a free
       slot in A's bank in every cycle, and each first read takes the bank.
       A's record write waits past the bound, for ever.
     - first read yields to a waiting write
   * - ``QUEUE_AFTER_RELEASE``
     - Replay A, release A during the replay, replay A again. Queued again
       as the slot table says for a replaying slot, it leaves a queued replay
       for a slot that is freed when the running replay ends. We chose the
       rule before the first run, and the switch confirms it.
     - dropping a replay of a slot with a release pending
   * - ``STALE_RELEASES``
     - PDU 0 in slot A is released and the TCP engine repeats the release.
       A goes to PDU 2 before the repeated release is taken, which then frees
       PDU 2's slot.
     - one release per PDU from the TCP engine
   * - ``ONE_HOST_STREAM``
     - The R1 case. Three PDUs fill the slots, the TCP engine asks for a
       replay of the oldest and keeps it until the replay arrives, the next
       live word waits for a free slot, and the replay payload behind it on
       the same stream is never taken. No run can finish.
     - the replay stream of its own
   * - ``FETCH_ON_ACCEPT``
     - A replay of a PDU that is still written is dropped, but the host was
       asked for its payload at acceptance. The payload sits on the replay
       stream with no replay to take it.
     - fetch request only when a replay starts after its slot check

For partial replays we broke each new rule once in a copy of the model
that is not kept, and each check failed as below. The copies without switches
keep the models free of rules that only a test needs.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Sequence
     - Check that failed
   * - The replay starts without waiting for its slot's writes.
     - Slot A's header chunk leaves, the TCP engine asks for a replay of A,
       and the replay starts while A's header write is still queued.
     - message model: replay sends a stale header, tuple or digest
   * - The replay waits for its slot's header write only.
     - A's first half leaves, its header lands and its tuple write is still
       queued. The partial replay reads the tuple before it lands.
     - message model: replay sends a stale header, tuple or digest
   * - The replay length follows the live PDU.
     - A partial replay of one half starts, the live PDU sends its second
       half, and the replay sends it too.
     - message model: replay sends beyond what was sent live when it
       started
   * - The length is fixed when the request is accepted.
     - A's first half leaves between the acceptance and the start, and the
       replay sends only the header.
     - message model: replay ends short of what was sent live when it
       started
   * - A release frees the slot at the end of a partial replay.
     - The TCP engine aborts during A's partial replay and releases A, the
       replay ends and A is freed while its last write is queued.
     - message model: record writes and replay reads only in a slot their
       PDU holds
   * - A release frees the slot when the record completes.
     - As above, with the last write landing first. A is freed while its
       replay still runs.
     - message model: record writes and replay reads only in a slot their
       PDU holds
   * - A header-only replay goes out beside the running replay.
     - A's replay runs, and a replay of B with only its header sent is
       sent inside it.
     - message model: output words out of order
   * - A replay of a written slot is dropped, as before.
     - The task is suspended after the first half of a PDU, and every
       replay of its slot is dropped. The window never opens.
     - message model: liveness property "every run can finish" (the covers
       of partial replays were taken out of the copy, since rumur stops
       before the liveness proof when one is missed)
   * - No replay start waits for its slot's writes.
     - A's header write lands as a replay of A is accepted, and A's tuple
       write is queued behind it. The replay starts from the queue, the
       tuple write waits for the bank during the header reads and then
       lands in a word that the replay has still to read.
     - cycle model: record write lands in a word that the running replay
       reads
   * - Only the start from the queue ignores the slot's writes.
     - The same sequence, since the first read from the request register
       yields to A's write at the head of the queue.
     - the same
   * - Only the first read from the request register ignores the slot's
       writes.
     - Passes in the model as kept, where the queue holds one slot's writes
       and the first read always yields to them. In a copy with two
       written slots, slot C's header write sits behind a write for the
       other bank, the first read does not yield, and it reads C's word 7.
     - cycle model, two written slots: replay reads a record word that is
       still in the write queue
   * - A replay waits for the whole write queue to drain.
     - A complete slot is replayed while a write for the other bank is
       queued. Its first word leaves after 6 cycles instead of 5.
     - cycle model: replay latency above 5 cycles, 6 behind a write, 5 plus
       its own queued writes
   * - A partial replay reads the tuple that had not been sent.
     - A partial replay of a slot with only its header sent starts, and the
       live tuple write lands before the replay reads the tuple.
     - cycle model: record write lands in a word that the running replay
       reads
   * - The word 6 landing frees a pending slot whose partial replay still
       runs.
     - A release of A comes during A's partial replay, and A's last write
       lands. The engine goes on reading a free slot.
     - cycle model: only sent slots are queued or replayed
   * - The end of a partial replay frees a pending slot whose record is
       still written.
     - A release of A comes during A's partial replay, and the replay ends
       while another release of A is in the request register. The end frees
       A, and that release marks the free slot pending.
     - cycle model: a release waits only for the last write or the running
       replay

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16 -pthread``, and runs it on 2 threads with a 5 minute limit
into ``build/model/``. It fails when a model reports an error, a deadlock, a
missed cover or a broken liveness property, when a run times out, or when a
switch does not give its counterexample.

.. list-table:: Run of ``make model`` with partial replays, 2 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``slot_protocol``
     - 778,882
     - 3,145,473
     - 30 s
   * - ``replay_pipeline``
     - 151,959
     - 5,152,166
     - 132 s

Every switch ended with its counterexample in the same run. The whole
target, with code generation, compiles and switches, took 319 s. In the
pipeline run, exploring the states takes about 50 s and the liveness proof
the rest.
