Protocol models
===============

The retransmit slots are the one place in the block where requests from
three sides meet on common state. The segmenter takes and writes slots, the
TCP engine replays and releases them, and the replay engine reads them back
while record writes wait for the same single-port banks. We checked the slot
protocol and the pipeline that carries it with two Murphi models, written at
the same time as the RTL of ``u_rtx`` rather than before it. The rules they
settled were then carried into that RTL and into the specification. Both live in ``model/`` and run with
``make model`` (rumur, outside CI).

The slot protocol as messages
-----------------------------

``model/slot_protocol.m`` has four agents that talk only through FIFO
channels. The segmenter builds a header one PDU ahead, takes a free slot for
it, sends the PDU and then reports that the record is complete. The TCP
engine sees each PDU on the output stream and sends replay and release
requests. The retransmit controller holds the slot table (free, written,
complete, queued, release pending), the replay queue with one place per slot,
and one replay engine. The host answers each fetch request on
``host_replay_req`` with that PDU's payload on the replay stream. A message
that the receiving agent does not expect in its current state fails an
assertion.

Each PDU carries its number as its identity. The slot stores it as the
record, the host's payload carries it, and every request carries the number
of the PDU that the TCP engine meant. The TCP engine may ask for a replay of
any PDU it holds, as often as it likes, also before it has seen the PDU's last
byte. It releases PDUs oldest first and keeps a PDU whose replay it waits for,
as cumulative acknowledgement does. A second start state gives a TCP engine
that may abort its connection at any time and then release whatever it holds,
whole or not.

The model runs with 3 slots and 5 PDUs of one connection. Three slots let one
replay run while another waits in the queue and a third slot is written, and
five PDUs reuse two of the slots.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - A slot is never given to a new PDU while its replay runs or a request
       for its old PDU is still on the way. A slot that the TCP engine holds
       always belongs to the PDU it saw there.
   * - data
     - The replayed header, the stored tuples and digest, and the host payload
       all belong to the PDU that the TCP engine meant.
   * - order
     - Replays start in queue order, and merging and removal keep one place
       per slot with the queued bits right. The replay stream holds only
       payload of the running replay, and at most one fetch request is
       outstanding, so the host's answers come in request order.
   * - deadlock
     - From every state a run can finish with every slot free, also for the
       TCP engine that never aborts. No state other than the finished one is
       without a move. A cover shows that the R1 case is reached: every slot
       taken, the live burst stalled for a slot and a replay running.
   * - ``rtx_ready``
     - Every request is taken at once, and the replay queue never lacks room.

The model leaves out the following:

- Connections. A request and a slot carry none, and the two slots written at
  once come from the header built ahead.
- Replay bursts and chunk boundaries. A replay's payload is one message, and
  live and replay words share one output channel in any order.
- The write queue and banks. A record is written in one step and completes
  with one notice (the cycle model covers them).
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
release-pending bits. The replay reads record word 7 first, then word 24,
words 2 to 5 and word 6, and one tuple during the payload. The first read is
made straight from the request register when the queue is empty and the
engine and output are idle. The write queue head goes to its bank in a cycle
unless a replay reads that bank, and the live path stalls while the queue is
full. A slot becomes complete when its word 6 write reaches the bank.

.. list-table:: Checks of the cycle model
   :header-rows: 1

   * - Property
     - Check
   * - banks
     - A bank serves at most one access in a cycle.
   * - data
     - A replay read never reads a record word that is still in the write
       queue, except a first read whose data is discarded. A record write
       never lands in a slot that is being replayed.
   * - write queue
     - The head waits at most 7 cycles for its bank, and the model reaches 7.
   * - latency
     - With the queue empty, no replay running, no live chunk and the slot
       complete, the first word is transferred exactly 5 cycles after E0, or
       6 when the head of the write queue is for the slot's bank. Both cases
       are reached.
   * - ``rtx_ready``
     - A request may arrive in every cycle, each is handled in its cycle, and
       the replay queue never lacks room.
   * - slot table
     - Queued bits match the queue. Only complete slots are queued or
       replayed. A release waits only for a word 6 write or a running replay.
       No record write is queued for a slot that is not written.
   * - deadlock
     - From every state the pipeline can drain (queue and write queue empty,
       engine idle). No state has only moves that return to it.

The model leaves out the following:

- Bank count. It has two banks of two slots, which keeps both a write in the
  replayed bank and a write in the other bank. Banks, and slots within a
  bank, are symmetric in the model.
- Separate record writes. Every word before word 6 is one write, so the
  write queue fills less often than in the block, where each live beat
  writes one word.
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
   * - A replay is checked against the slot table in the cycle after it is
       accepted. A replay of a slot whose word 6 write has not reached its
       bank is dropped, also after the PDU's last word, and never waits in
       the queue for the record.
     - Replay a slot in the cycle after its PDU's last word. It is dropped
       (``REPLAY_DROPPED``, ``DROP_COUNT``) or sent whole. The same request
       32 cycles later (four queued writes of at most 8 cycles) is sent.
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
       slot's queued replay in that cycle. Nothing is sent.
     - Queue a replay of s behind a live chunk and release s at the edge at
       which the chunk's last word is transferred. No replay header follows
       and s is free.
   * - A replay request that finds its slot queued is merged, also when that
       queued replay starts in the same cycle.
     - Queue a replay of s behind a live chunk, and send a second replay of
       s at the edge at which the chunk's last word is transferred. One
       replay is sent.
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
       goes first at E5 and the live chunk follows it.
   * - The TCP engine sends one release for each PDU it has seen and no
       request for that slot until it sees the slot's next PDU.
     - Release slot s twice while the segmenter waits for a slot. The second
       release frees the next PDU's slot when that PDU ends, which the bench's
       TCP engine model must never do.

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

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16 -pthread``, and runs it on 2 threads with a 10 minute limit
into ``build/model/``. It fails when a model reports an error, a deadlock, a
missed cover or a broken liveness property, when a run times out, or when a
switch does not give its counterexample.

.. list-table:: Run of ``make model`` on 2026-12-22, 2 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``slot_protocol``
     - 1,645,931
     - 6,963,518
     - 59 s
   * - ``replay_pipeline``
     - 165,983
     - 5,413,511
     - 111 s

Every switch ended with its counterexample in the same run. The whole
target, with code generation, compiles and switches, took 311 s.
