Ragwort-DIS interface
=====================

This document gives everything that is seen at the ports and registers of
``ragwort_dis``. It is written so that a testbench and a reference model can
be built from it alone. Internal structure is in the plan (``plan.rst``).

Byte order follows AXI4-Stream. The first byte of a word in stream order is
``tdata[7:0]`` and the eighth is ``tdata[63:56]``. iSCSI fields are big-endian
on the wire, so the most significant byte of a header field is the one that
comes first in the stream. A lane is four bytes: lane 0 is ``tdata[31:0]`` and
lane 1 is ``tdata[63:32]``.

Ports
-----

Every port is synchronous to ``clk_core`` except the AHB-Lite group
(``clk_fab``), the two resets and the scan inputs. Every ready output and
every valid output comes straight from a register.

.. list-table:: West edge, host side
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - command descriptor valid
   * - ``cmd_ready``
     - out
     - 1
     - descriptor accepted when both are high at a rising edge
   * - ``cmd_data``
     - in
     - 128
     - command descriptor (see below)
   * - ``host_tvalid``, ``host_tready``
     - in, out
     - 1, 1
     - live host data stream handshake
   * - ``host_tdata``
     - in
     - 64
     - eight bytes of SCSI read data
   * - ``host_tkeep``
     - in
     - 8
     - ``8'hFF``, or ``8'h0F`` on the last word of a task whose length is 4 mod 8
   * - ``host_tlast``
     - in
     - 1
     - last word of a host burst
   * - ``host_tid``
     - in
     - 8
     - task index of the word
   * - ``host_replay_req_valid``, ``host_replay_req_ready``
     - out, in
     - 1, 1
     - payload fetch request for a replay
   * - ``host_replay_req_slot``
     - out
     - 5
     - retransmit slot being replayed
   * - ``host_replay_req_task``
     - out
     - 8
     - task index of the replayed PDU
   * - ``host_replay_req_offset``
     - out
     - 24
     - offset of the PDU's first data byte in the task's host data, in bytes
   * - ``host_replay_req_length``
     - out
     - 14
     - host data bytes to re-send (tuples not included)
   * - ``host_replay_tvalid``, ``host_replay_tready``
     - in, out
     - 1, 1
     - replay payload stream handshake
   * - ``host_replay_tdata``, ``host_replay_tkeep``, ``host_replay_tlast``
     - in
     - 64, 8, 1
     - as on the live stream
   * - ``host_replay_tid``
     - in
     - 5
     - slot that the payload word belongs to

.. list-table:: East edge, TCP engine side
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tcp_tvalid``, ``tcp_tready``
     - out, in
     - 1, 1
     - output stream handshake
   * - ``tcp_tdata``
     - out
     - 64
     - eight bytes of a connection's byte stream
   * - ``tcp_tkeep``
     - out
     - 8
     - ``8'hFF``, or ``8'h0F`` on the last word of a chunk that ends on a lane
   * - ``tcp_tlast``
     - out
     - 1
     - last word of a chunk
   * - ``tcp_tid``
     - out
     - 4
     - connection
   * - ``tcp_tuser``
     - out
     - 8
     - ``[4:0]`` slot of the PDU, ``[5]`` replay, ``[6]`` word holds byte 0 of
       a BHS, ``[7]`` word holds the last byte of a PDU
   * - ``rtx_valid``, ``rtx_ready``
     - in, out
     - 1, 1
     - retransmit request handshake
   * - ``rtx_op``
     - in
     - 1
     - 0 replay, 1 release
   * - ``rtx_slot``
     - in
     - 5
     - slot

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - core clock (7.5 ns) and its active-low reset
   * - ``clk_fab``, ``rst_fab_n``
     - in
     - 1, 1
     - fabric clock (20 ns) and its active-low reset
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - interrupt, level, on ``clk_fab``
   * - ``mbist_en``
     - in
     - 1
     - memory test mode
   * - ``mbist_sel``
     - in
     - 7
     - macro select, one bit per macro (table below)
   * - ``mbist_addr``, ``mbist_wen``, ``mbist_ren``
     - in
     - 8, 1, 1
     - test address, write and read
   * - ``mbist_din``, ``mbist_bm``
     - in
     - 64, 64
     - test write data and bit mask (the 32-bit macro uses bits 31:0)
   * - ``mbist_dout``
     - out
     - 64
     - test read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and scan mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Command descriptor
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - task
     - task index, also carried by ``host_tid``
   * - ``[11:8]``
     - conn
     - connection, below ``NUM_CONN`` (10); a descriptor with a larger
       value is outside this specification, and its PDUs' headers are
       undefined
   * - ``[12]``
     - dif
     - insert T10 DIF tuples
   * - ``[15:13]``
     - reserved
     - write 0
   * - ``[47:16]``
     - itt
     - Initiator Task Tag
   * - ``[71:48]``
     - length
     - host data bytes of the task, a multiple of 4, and of 512 when dif is set
   * - ``[103:72]``
     - ref_tag
     - reference tag of the first sector
   * - ``[119:104]``
     - app_tag
     - application tag of every tuple
   * - ``[127:120]``
     - lun
     - logical unit, placed in byte 1 of the LUN field

Rules for the host side:

- The host sends no data word of a task before its descriptor has been
  accepted on ``cmd``. While a descriptor waits in the block's descriptor
  queue, the first word of a host burst is not accepted (``host_tready``
  low), so no burst overtakes a descriptor. A descriptor accepted in the same
  cycle as a burst's first word counts as later, so it cannot overwrite a
  context that the burst still needs.
- Words of one task arrive in order. The host may switch to another task only
  after ``host_tlast``.
- Tasks of one connection are sent one at a time and in descriptor order. A
  task index is not reused until every byte of the previous task with that
  index has been accepted.
- A descriptor is stored only when no slot that is not free holds a PDU of a
  task with its index and no burst of such a task is still being cut into
  PDUs. Until then it waits at the head of the queue, the descriptors behind
  it wait in order, and no burst of any task starts. A slot that a release
  meets while it is replaying is freed when the replay ends. The TCP engine's
  releases of the earlier task must therefore not wait for the later task's
  data.
- A fetch request for index i that is accepted before the first data word of
  a later task with index i names the earlier task, and none accepted after
  that word does. The host answers requests for i from the earlier task's
  data until it has transferred the later task's first data word, and may
  drop that data from then on.
- A task of length 0 is not sent. Its descriptor is stored and ignored.

Normal operation
----------------

Segmentation
~~~~~~~~~~~~

The data segment of a task is the host data with, when dif is set, an 8-byte
tuple after every 512 bytes. Its length is ``W = length + 8 * length / 512``
with dif and ``W = length`` without. Every iSCSI length and offset below
counts these wire bytes, tuples included.

The task is cut into sequences and each sequence into PDUs, from the front.
Let ``MRDSL`` be the connection's configured data segment limit and ``MBL``
the burst limit, each with its low three bits cleared and ``MRDSL`` capped at
8,320. Each sequence is the largest piece not over ``min(MBL, remaining)``.
Each PDU of the sequence is the largest piece not over
``min(MRDSL, sequence remaining)``. With dif set every cut is rounded down to
a multiple of 520 bytes, so each PDU holds whole sectors with their tuples.
Firmware must set ``MRDSL`` and ``MBL`` to at least 520 on connections that
carry dif tasks, and to at least 8 on the others.

Examples, with ``MRDSL`` 8,192 and ``MBL`` 262,144:

- An 8 KB task without dif is one PDU of 8,192 bytes.
- An 8 KB task with dif is 8,320 wire bytes, and the PDU limit rounds down
  to 7,800, so it is sent as PDUs of 7,800 and 520 bytes.

The segmenter keeps, per task, the DataSN (0 for the first PDU of the task,
then one more per PDU) and the buffer offset (wire bytes of the task before
the PDU).

PDU format
~~~~~~~~~~

Each PDU is its BHS, then its header digest when the connection has
``HD_EN``, then the data segment, then its data digest when the connection has
``DD_EN``. There are no AHS and no padding, because every data segment is a
multiple of 4 bytes.

.. list-table:: SCSI Data-In BHS as built
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - ``0x25``
   * - 1
     - flags: ``0x80`` (F) on the last PDU of a sequence, with ``0x40`` (A)
       added while DATA_ACK or the connection's DATA_ACK_EN bit is set, else
       ``0x00``
   * - 2 to 3
     - 0
   * - 4
     - 0 (TotalAHSLength)
   * - 5 to 7
     - DataSegmentLength, in wire bytes
   * - 8 to 15
     - LUN: byte 9 is the descriptor's lun, the rest 0
   * - 16 to 19
     - ITT
   * - 20 to 23
     - Target Transfer Tag: on a PDU with A, bit 31 is 0, bits 30 to 8 are
       ITT bits 22 to 0 and bits 7 to 0 the task index, else ``0xFFFFFFFF``
   * - 24 to 27
     - 0 (StatSN, since S is never set)
   * - 28 to 31
     - the connection's ``EXP_CMDSN`` register
   * - 32 to 35
     - the connection's ``MAX_CMDSN`` register
   * - 36 to 39
     - DataSN
   * - 40 to 43
     - Buffer Offset
   * - 44 to 47
     - 0 (Residual Count)

The registers are sampled when the PDU's header is built, which is before its
first word leaves. DATA_ACK and the connection's DATA_ACK_EN bit are sampled
at that edge, together with ``EXP_CMDSN``, ``MAX_CMDSN`` and the
connection's HD_EN and DD_EN, so a register write that completes in the core
before that edge reaches the PDU. The header of a PDU that starts a host burst
is built at the seventh edge after the edge at which the burst's first word is
accepted at the earliest. It is built later while the block's live path is
still full of earlier PDUs that the output holds back (``tcp_tready`` low, or
a replay on the output). The header of a PDU that starts inside a burst is
built 5 cycles after the edge at which the previous PDU's last host word is
accepted at the earliest. It is built later while that word waits in the
block's host buffer, or the previous PDU's tuple or data digest waits to enter
the live path, and both wait while the output holds back the PDUs ahead of
it. MRDSL enters the PDU's planning 3 cycles before the header is built,
and ``MAX_BURST``, for the first PDU of a sequence, 2 or 3 cycles before. MK_EN,
and a marker restart after a ``CONN_CFG`` write, are taken when the PDU's
first byte reaches the framer, 4 or more cycles after its header is built.

Byte 1 is therefore ``0xC0`` on every PDU that ends a sequence while DATA_ACK
or its connection's DATA_ACK_EN bit is set, ``0x80`` on such a PDU while both
are clear, and ``0x00`` on every other PDU. A is never set without F. It asks
the initiator for a DataACK SNACK, with which it can release the sequence's
retransmit slots early (RFC 3720, iSCSI, section 10.7.2). For example, with
MaxBurstLength 16,384 and MaxRecvDataSegmentLength 8,192, a 32 KB task without
dif is sent as four PDUs, and with DATA_ACK set their byte 1 is ``0x00``,
``0xC0``, ``0x00``, ``0xC0``. With DATA_ACK clear and DATA_ACK_EN at
``0x004``, the last PDU of a sequence has byte 1 ``0xC0`` on connection 2 and
``0x80`` on connection 0.

A PDU with A carries a Target Transfer Tag, because the initiator's DataACK
SNACK names the transfer only by that tag (RFC 3720, iSCSI, sections 10.7.4
and 10.16). Firmware finds the task by the index in its low byte and tells a
stale SNACK by the ITT bits. For example, a PDU with A of task 255 and ITT
``0xFFFFFFFE`` carries ``7F FF FE FF`` in bytes 20 to 23.

The header digest covers bytes 1 and 20 to 23 as sent, and the retransmit
record keeps them, so a replay repeats the flags and the tag of the PDU as it
was first built, whatever DATA_ACK and DATA_ACK_EN hold by then.

Both digests are CRC32C (polynomial ``0x1EDC6F41``, reflected, initial value
``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``). The header digest covers the 48
bytes of the BHS, the data digest the whole data segment. The 32-bit result
goes out least significant byte first, so 32 zero bytes give the digest bytes
``AA 36 91 8A`` (RFC 3720, iSCSI, Appendix B.4).

A tuple is 8 bytes: the guard (2 bytes), the descriptor's app_tag (2 bytes)
and the reference tag (4 bytes), each big-endian. The guard is the T10 CRC-16
(polynomial ``0x8BB7``, not reflected, initial value 0, no final XOR) of the
sector's 512 bytes in stream order. Its check value over the ASCII string
``123456789`` is ``0xD0DB`` (SBC-3, SCSI Block Commands, section 4.22,
protection information). The reference tag is the descriptor's ref_tag for the
task's first sector and one more for each later sector.

Output stream, chunks and markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every connection has its own byte stream: its PDUs one after another, with
markers inserted. The output is a sequence of chunks. A chunk is a run of one
connection's stream, sent as consecutive transfers with the same ``tcp_tid``
and ended by ``tcp_tlast``. Every word of a chunk holds 8 bytes, except that
the last may hold 4 (``tcp_tkeep`` is ``8'h0F``). A live chunk ends at the end
of a PDU and where the host burst that feeds it ends. A chunk that ends at a
burst end still carries what follows the burst's last word without needing
more host data: the tuple of a sector that the burst completed and, when the
burst also completed the PDU, the data digest. A PDU therefore never shares a
chunk with another PDU, and a live PDU whose first host word has not arrived
has sent nothing. The next chunk of the same connection continues its byte
stream where the previous one stopped.

For example, a dif PDU of two sectors fed by bursts of 64 and 64 words goes
out as two chunks: BHS, header digest, sector 0 and its tuple, then sector 1,
its tuple and the data digest.

``tcp_tuser`` carries the PDU's slot and the replay flag on every word of the
chunk, so the TCP engine can tell a live continuation from a replay of the
same connection. Bit 6 marks the word that holds byte 0 of a BHS, bit 7 the
word that holds the last byte of a PDU. When bit 7 is set, ``tcp_tlast`` is set
as well.

Markers follow fixed intervals (RFC 3720, iSCSI, Appendix A). A connection
with ``MK_EN`` set counts the bytes of its PDUs that it sends. When the count
since the last marker reaches ``MARKER_INT`` bytes, an 8-byte marker is sent
before the next byte of the connection's stream. The count restarts at 0
after each marker, after a core reset and at the end of a memory test. A
write of the connection's ``CONN_CFG`` register restarts it at the first
byte of the connection's next PDU, so a PDU in progress keeps its markers. A restart takes the ``MARKER_INT`` value then
in force. Markers are not counted. The
marker holds the same 32-bit pointer twice, each copy big-endian: the number
of bytes from the end of the marker to the start of the connection's next
BHS, markers not counted. It is 0 when the next byte is byte 0 of a BHS, and
otherwise the bytes left in the current PDU, digests included. Because the
marker goes before the next byte, a marker that falls at the end of a chunk
is sent at the start of that connection's next chunk. When that chunk is a
replay of one of its PDUs, the live marker is sent at the start of the
connection's next live chunk, because the replay repeats its own markers. ``MARKER_INT`` is a
multiple of 4, so a marker starts on a lane and can fall anywhere in a PDU,
including at byte 0 or 4 of its BHS. Values below 8 act as 8, so that two
markers never fall in one lane pair. Firmware changes ``MARKER_INT`` only
while no slot is busy, because a replay places markers by the interval that
was in force when its PDU was first sent.

Example, with ``MARKER_INT`` 8,192 and a connection whose count stands at
8,188 at the start of a PDU with header digest: the first lane of the BHS
(bytes 0 to 3) is sent, the marker follows with pointer ``PDU length - 4``,
and the word that holds it is ``{marker lane 0, BHS lane 0}``.

Retransmit slots
~~~~~~~~~~~~~~~~

Each PDU takes one of 32 slots when its header is built, and holds it until a
release. The slot stores the BHS, both digests, the DIF tuples and the replay
bookkeeping of the PDU, so a replay re-fetches only payload from the host.
Which free slot is taken is not specified: the slot is shown on ``tcp_tuser``.
While no slot is free the segmenter stops before the next PDU's first word
goes out, and ``host_tready`` stays low. The header is built (and the
registers sampled) before that wait, so a register write made while a PDU
waits for its slot reaches the connection's next PDU.

A slot is free, written, complete, queued for replay or replaying. It is
written from the PDU's header until its record is complete, which is when the
PDU's last byte has been sent and the last word of its record has reached its
bank, a few cycles later at most. A written slot is *sent* once the first word
of its PDU's header chunk has been transferred on ``tcp_*``; from then on the
TCP engine knows the slot and may ask for a replay of it. A request is a slot
and an operation, accepted when ``rtx_valid`` and ``rtx_ready`` are high at a
rising edge. ``rtx_ready`` is high whenever the block is enabled, out of reset
and not in memory test.

.. list-table:: Retransmit requests
   :header-rows: 1

   * - Slot state
     - Replay
     - Release
   * - free
     - dropped, ``REPLAY_DROPPED`` set, ``DROP_COUNT`` incremented
     - ignored
   * - written, header chunk not yet started
     - dropped and reported as above
     - the slot is freed when its record is complete
   * - written and sent
     - queued, or dropped and reported if a release is pending; sent as a
       partial replay unless the PDU's last byte has been transferred
       before the replay's first header word
     - the slot is freed when its record is complete
   * - complete
     - queued
     - freed
   * - queued
     - merged with the queued replay (one replay is sent)
     - the queued replay is removed, so nothing is sent; the slot is freed at
       once if complete and not replaying, else as in the other rows
   * - replaying
     - queued again, to run after the current replay, or dropped and
       reported if a release is pending
     - the slot is freed when the replay has ended and the record is
       complete, whichever comes later (at once if both hold in that cycle)

A slot can be replaying, with a repeat queued, while its record is still
written. A release then removes the repeat, and the replaying row decides
when the slot is freed.

The TCP engine sends one release for each PDU it has seen, and no request
for that slot after the release until it has seen the slot's next PDU. A
second release would free the next PDU's slot, which the block cannot tell
from a correct release.

Replays run one at a time, oldest request first. A replay starts at the edge
after it is accepted when the replay queue is empty and no replay runs, or
one edge later when a record write waits for its bank at the edge of its
acceptance (the 6-cycle case of the replay latency below). Otherwise it starts
at the edge after the replay ahead of it ends, or one edge later when a
release of another queued slot is accepted at the edge at which the replay
ahead ends. A replay ends at the edge at which its last word is transferred
on ``tcp_*``. From its start to
that edge the slot is replaying, so a release in that time meets a running
replay. A request accepted before the edge at which a replay starts meets it
queued, and one accepted at that edge or later meets it running. A replay
that waits for a chunk in flight has started. The
slot check is made when the replay starts, so a replay queued for a slot that
is freed before it starts is removed at the release and is never started. A
replay of a written slot starts only once the slot's header record has reached
its bank. The header record is every record word that the live header chunk
writes: the connection and marker word (7) and the fetch word (24), which come
from BHS words 0 and 1, BHS words 2 to 5 and the header digest, written in
that order. Whether a replay is full
or partial, and the length of a partial one, is decided when the first word of
its header chunk is transferred, so the part sent live is whatever the TCP
engine has received of the PDU before that word. A PDU whose last byte has
been sent by then is replayed in full, also while its record is not yet
complete.

A full replay, of a PDU whose last byte was transferred before the replay's
first header word, sends:

1. The stored BHS and, when the PDU had one, the stored header digest, as one
   chunk of their own on the PDU's connection with ``tcp_tuser[5]`` set.
2. One request on ``host_replay_req``, raised in the cycle after the header
   chunk starts, naming the slot, the task index, the host data offset and the
   host data length of the PDU. The host answers it, in request order, with
   exactly that payload on ``host_replay_*``, each word tagged with the slot,
   in one or more bursts.
3. The payload with the stored tuples inserted after each 512 bytes and the
   stored data digest at the end, in chunks that end at replay burst ends and
   at the PDU's end. As on the live stream, a tuple or data digest that
   follows a burst's last word goes out in that burst's chunk.

A partial replay, of a PDU whose last byte had not been transferred by then,
sends exactly the part of the PDU that had been transferred on ``tcp_*``
before the replay's first header word: the
header chunk as above, then the payload up to the live send offset with the
tuples that went out inside it. Its request on ``host_replay_req`` names that
payload length. The header chunk only takes the output between chunks, so the
live send offset is always at a live chunk end, and a tuple that followed the
burst's last word is part of it. A live header chunk always carries payload,
so the length is never 0. The data digest is sent only when it had been sent
live, which makes the replay full in every other respect. The last chunk of a
partial replay ends with ``tcp_tlast`` like every other chunk, but without
``tcp_tuser[7]``, because the PDU's last byte is not in it.

For example, an 8 KB PDU with DIF whose live burst ended after 4,096 payload
bytes has sent 4,096 bytes and 8 tuples. A partial replay of its slot sends the
BHS and header digest, requests 4,096 bytes, and sends them with the same 8
tuples and no data digest.

The live PDU is not held by its own partial replay. When its connection's
next host burst comes while the replay runs, the live chunks and the replay's
chunks share the output by the arbitration rules below, the live PDU goes on
from its own offset, and its later record writes wait for the bank as usual.
The replay never sends beyond the length fixed at its first header word. A
later replay of the same slot sends what has been sent by then, or the whole
PDU once its last byte has gone out.

Markers of a replay fall where they fell in the original PDU, with the same
pointers, because the slot stores the marker count at the PDU's start. A
replay never changes the connection's own marker count. A payload word whose
``host_replay_tid`` is not the slot of the running replay, or that arrives
while no replay waits for payload, is accepted, dropped and reported in
``REPLAY_STRAY``.

Replay latency
~~~~~~~~~~~~~~

The latency of a replay is counted from the rising edge at which ``rtx_valid``
and ``rtx_ready`` are both high for the replay (E0) to the rising edge at which
the first word of its header chunk is transferred (``tcp_tvalid`` and
``tcp_tready`` high). It is exactly 5 cycles when the replay queue is empty,
no replay is running, no chunk is being sent after E0+3, no record write waits
for the slot's bank at E0 and the TCP engine holds ``tcp_tready`` high. With a
record write waiting for that bank it is 6 cycles, because the replay yields
its first read to that write. It is longer when a replay runs already, or when
a chunk is still being sent after E0+3, since the replay's first word then
comes 2 edges after that chunk's last word. A queued replay's first header
word is transferred 5 edges after the last word of the replay ahead of it,
also with a record write waiting for its bank, because that replay's reads
have the bank. The first word is a marker word when a marker falls at byte 0
of the BHS.

A live PDU writes its BHS words, header digest, tuples and data digest into
its record, each at the edge at which it enters the block's output path. That
edge is 2 edges before the word's first byte is transferred (3 for the header
digest, whose beat waits for the payload bytes that share its word), or
earlier while words ahead of it wait for the output. A write goes into the
bank at the next edge, unless a replay read has the bank or an earlier write
still waits. So with no replay running, a record write waits for the slot's
bank at E0 when a word of a live PDU in the same bank (slot number mod 4)
enters the output path at E0. That leaves the replay at 6 cycles in two
cases:

- The first byte of such a word is transferred at E0+2 (the header digest's
  at E0+3) in a chunk that ends by E0+3.
- The first BHS word of such a PDU enters at E0, so its header chunk would
  start at E0+1. The replay goes out first, and the header chunk follows it.
  The first BHS word enters 4 edges after the header is built (see BHS
  fields), or later while the output still holds earlier words. For a PDU
  that starts a host burst, with the output idle, that is the eleventh edge
  after the burst's first word at the earliest. From the next edge on, the
  header chunk is being sent and the replay waits for its end.

Arbitration at the output
~~~~~~~~~~~~~~~~~~~~~~~~~

The output changes source only between chunks. A chunk starts at the edge
at which its first word is first offered on ``tcp_*``, which is never before
the edge after the previous chunk's last word was transferred, so
``tcp_tvalid`` is low for at least one cycle after every ``tcp_tlast``
transfer. A replay holds the output from the cycle in which it is in the
request register, or can start from the head of the queue, until its header
chunk starts, so no live chunk starts in between. The hold can last one cycle
longer than needed, while the head of the queue waits for its header record
or a replay in the request register yields to a record write. At each chunk
boundary a replay's header chunk goes first, then a replay payload chunk with
payload waiting, then a live chunk. Live chunks of different connections go in the
order in which their host bursts arrived.

Throughput
~~~~~~~~~~

With 8 KB tasks of one connection, each sent as one host burst, dif on, both
digests on, ``MRDSL`` 8,320, ``MARKER_INT`` 8,192, the host never stalling and
``tcp_tready`` held high, a PDU is 1,047 words plus its marker words, and the
first words of successive PDUs are at most 1,060 cycles apart. This needs
each task index to be reused only after the TCP engine has released every
PDU of its previous task, because a descriptor waits for those releases. Each PDU moves
184 counted bytes along the marker grid, so most PDUs hold one marker and
about one in 45 holds two (the 45th PDU of a run, for example).

Registers
---------

The registers are reached over AHB-Lite on ``clk_fab``. Only word-aligned
32-bit accesses (``ahb_hsize`` 2, ``ahb_haddr[1:0]`` 0) to the addresses below
are served. Every other NONSEQ or SEQ transfer gets the two-cycle ERROR
response, and a write then changes nothing. IDLE and BUSY transfers get OKAY
with no wait state. The core registers are held in the core clock domain, so
each access to them takes a handshake across the domains and inserts six wait
states. ``FAB_STATUS`` lives on the fabric clock and answers with no wait
state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``CTRL``
     - rw
     - 0
     - ``[0]`` ENABLE, ``[1]`` DATA_ACK
   * - ``0x004``
     - ``IRQ_STATUS``
     - rw1c
     - 0
     - ``[0]`` REPLAY_DROPPED, ``[1]`` REPLAY_STRAY
   * - ``0x008``
     - ``IRQ_ENABLE``
     - rw
     - 0
     - same bits as ``IRQ_STATUS``
   * - ``0x00C``
     - ``MAX_BURST``
     - rw
     - ``0x040000``
     - ``[23:0]`` MBL, in wire bytes
   * - ``0x010``
     - ``MARKER_INT``
     - rw
     - ``0x2000``
     - ``[15:0]`` marker interval in bytes, low two bits read 0
   * - ``0x014``
     - ``SLOTS_BUSY``
     - ro
     - 0
     - bit s set while slot s is not free
   * - ``0x018``
     - ``PDU_COUNT``
     - ro
     - 0
     - live PDUs whose last word has been transferred, wrapping
   * - ``0x01C``
     - ``REPLAY_COUNT``
     - ro
     - 0
     - replays whose last word has been transferred, wrapping
   * - ``0x020``
     - ``DROP_COUNT``
     - ro
     - 0
     - replays dropped, wrapping
   * - ``0x024``
     - ``ID``
     - ro
     - ``0x52440201``
     - ``[31:16]`` block code ``0x5244``, ``[15:8]`` major revision,
       ``[7:0]`` minor revision
   * - ``0x028``
     - ``DATA_ACK_EN``
     - rw
     - 0
     - ``[9:0]``, bit c requests DataACK on connection c
   * - ``0x100 + 16c``
     - ``CONN_CFG[c]``
     - rw
     - ``0x0002000``
     - ``[13:0]`` MRDSL in bytes, ``[16]`` HD_EN, ``[17]`` DD_EN, ``[18]`` MK_EN
   * - ``0x104 + 16c``
     - ``EXP_CMDSN[c]``
     - rw
     - 0
     - ExpCmdSN for BHS bytes 28 to 31
   * - ``0x108 + 16c``
     - ``MAX_CMDSN[c]``
     - rw
     - 0
     - MaxCmdSN for BHS bytes 32 to 35
   * - ``0xFFC``
     - ``FAB_STATUS``
     - rw1c, fabric
     - 0
     - ``[0]`` CORE_RESET_SEEN (sticky), ``[1]`` CORE_IN_RESET (read only)

Connection c ranges over 0 to ``NUM_CONN - 1``. The other addresses between
``0x100`` and ``0x1FF``, and any address not listed, are unmapped. Unused bits
read 0, and writes to read-only registers are ignored without error.
``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0, seen through a
two-stage synchronizer on ``clk_fab``. An event in the cycle in which a write
of 1 clears its ``IRQ_STATUS`` bit leaves the bit set.

``ID`` identifies the block by the code ``0x5244`` in its upper half and gives
the revision in its lower half, major in ``[15:8]`` and minor in ``[7:0]``. The
revision field is set by metal-programmable revision cells, so a change to the
metal layers alone can raise it.

Bit c of DATA_ACK_EN sets A in byte 1 of each PDU of connection c that ends a
sequence, and DATA_ACK does the same for every connection (see the BHS
table). The two are ORed, so firmware that writes only DATA_ACK sees the
flags of release 1.2. A write to DATA_ACK_EN in mid-task takes effect at the
next PDU header of that connection, as for the other configuration registers
below. The RFC forbids A at ErrorRecoveryLevel 0, and the integration notes
give the rule by which firmware sets each bit.

A replay whose header chunk has started when ENABLE is cleared still raises
its fetch request, in the cycle after its first word, even if that is after
the clearing.

A configuration change takes effect at the next PDU header of the connection,
except ``MARKER_INT``, which counts from the next marker, ``MAX_BURST``,
which takes effect at the next sequence, and MK_EN and the marker restart,
which take effect at the first byte of the connection's next PDU to reach the
framer. The sequence in progress keeps its length. Clearing ENABLE
stops every port at its next word boundary (ready outputs low, no new
``tcp_tvalid`` once the word in the output register has been taken) and keeps
all state, so setting it again resumes.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are asserted asynchronously and released
through two-stage synchronizers on their own clocks. While ``scan_mode`` is 1
the synchronizers are bypassed.

Core reset alone:

- Every core register returns to its reset value. ENABLE is 0, so every
  ready output and ``tcp_tvalid`` stay low after the reset until firmware sets
  it again. All slots are freed, every task and connection state is cleared,
  and PDUs in flight are lost.
- The fabric side stays up. While the core is in reset (as seen through its
  synchronizer on ``clk_fab``) every access to a core register gets ERROR, an
  access in flight is ended with ERROR, and CORE_RESET_SEEN is set. Every
  core reset sets it, however short. A fabric reset clears it, and after
  both resets it is set only if the core is still in reset when the fabric
  side has left its own. CORE_IN_RESET stays 1, and core
  registers keep answering ERROR, for up to ten ``clk_fab`` cycles after
  ``rst_core_n`` rises, while the two halves find each other again.
- Restart: firmware clears CORE_RESET_SEEN, reprograms the registers, resets
  the host DMA engine's live and replay streams and the descriptor source,
  clears the TCP engine's slot references, and only then sets ENABLE. An old
  host burst held valid across the reset is therefore never accepted by the
  restarted block.

Fabric reset alone:

- The AHB slave and its half of the handshake return to idle, and an access
  in flight is abandoned with no response. The core keeps running with all
  its registers, and a core access already started completes inside the core
  only once, or not at all, never as a later phantom access.
- ``ahb_hreadyout`` is high during the reset, as AHB-Lite requires. The
  reset is released through the block's own synchronizer, two ``clk_fab``
  edges after ``rst_fab_n`` rises. The slave's address-phase registers have
  no reset, so a transfer whose address phase is sampled at any rising edge
  after ``rst_fab_n`` rises, the first included, is taken. Its data phase is
  held with wait states (``ahb_hreadyout`` low) until the slave has left
  reset, and the transfer is then served normally: a write reaches its
  register and a read returns the register's value. The first core register
  access after a fabric reset ends after at most fourteen wait states, while
  the handshake settles, also when a ``FAB_STATUS`` access comes before it.
  No wait by firmware is needed.
- A held address phase is served at most two edges after it was taken, so
  one that has already waited an edge in reset is dropped at the next edge in
  reset. Whatever the address-phase registers hold at power-up is therefore
  gone, and ``ahb_hreadyout`` high, from the second ``clk_fab`` edge of a
  reset on. ``rst_fab_n`` must be held low for at least three ``clk_fab``
  edges.

The handshake halves treat each other as absent while the other domain's
synchronized reset is asserted, reload their record of the incoming toggle
while it is, and see the incoming toggle one stage later than that reset, so
a toggle that a reset clears is never taken as a request.

Scan mode
---------

While ``scan_mode`` is 1 the reset synchronizers are bypassed, so each reset
acts and releases straight from its port, and the seven macros are disabled:
neither a functional nor a test access reaches them, and what ``mbist_dout``
shows is not defined. ``scan_en`` at 1 shifts the 8 chains from ``scan_in`` to
``scan_out`` (seven on ``clk_core``, the last on ``clk_fab``). In functional
operation both are 0, and ``scan_out`` carries no defined value.

Memory test
-----------

Memory test runs with ENABLE at 0. Raising ``mbist_en`` takes the seven
macros from their functional ports to their test ports: the first register
stage of ``mbist_en`` forces every functional macro enable low, ``A_BIST_EN``
follows one cycle later, and ``A_BIST_MEN`` is held low for one cycle on each
side of the change, as the macro datasheet requires. Lowering ``mbist_en``
does the same in reverse. The end of a test frees every slot and clears every
task and connection state, as a core reset does, but keeps the registers. It
also withdraws a fetch request still waiting on ``host_replay_req``
(``host_replay_req_valid`` falls without a handshake), as a core reset does.
Before ENABLE is set again, firmware resets the host DMA engine's live and
replay streams and the descriptor source and clears the TCP engine's slot
references, as in the restart after a core reset, because a replay's payload or a
slot reference from before the test would otherwise meet the cleared
state.

.. list-table:: Macro select
   :header-rows: 1

   * - ``mbist_sel`` bit
     - Macro
   * - 0, 1
     - task context, low and high word
   * - 2
     - burst state (32 bits)
   * - 3 to 6
     - retransmit banks 0 to 3

An access writes every selected macro, and reads the lowest selected one.
``mbist_dout[63:32]`` reads 0 on a read of the burst state macro. An access
with both ``mbist_wen`` and ``mbist_ren`` writes the data and returns it (the
macro's write-through).
``mbist_wen``, ``mbist_ren``, the address and the data are sampled at a rising
edge E. The macro performs the access two cycles later, and read data is on
``mbist_dout`` after edge E + 4, where it stays until the next read. Writes and
reads may be issued in consecutive cycles. An access is performed only when
``mbist_en`` was also high at the edge before E, so an access sampled at the
first edge with ``mbist_en`` high is dropped, after a low phase of any length,
one cycle included. While ``mbist_en`` is low the
test inputs are ignored. On exit, ``A_BIST_EN`` falls two cycles after
``mbist_en`` is first sampled low, so the last access completes, and the
functional enables and the clearing pulse follow one cycle later.

Where requests meet
-------------------

- Replay against a record write on one bank: the first read of a replay
  that starts at the edge after its acceptance yields to a record write
  waiting for that bank, and every other replay read wins the bank. A record write therefore waits at most for the reads of one
  header chunk, however the TCP engine behaves. A record write to a slot under
  a partial replay only fills words and tuples that the replay does not send.
- Replay against release on one slot: as in the slot table above. A replay
  and then a release of one slot leave the slot free and nothing sent when
  the release is accepted before the edge at which the replay starts, that is
  while the replay is queued. A replay that finds the queue empty, no replay
  running and no record write waiting for its bank starts at the edge after
  its acceptance, so a release in the next request meets it running, one
  full replay is sent and the slot is freed at its end. A release and then a replay of one slot leave the slot
  free and nothing sent, and the replay is dropped and reported.
- Repeated replays of one slot: merged while queued, queued again while
  running.
- Live burst stalled for a free slot against a replay: the replay payload has
  its own stream and the header chunk needs no host data, so a replay always
  runs, and its release frees the stalled burst.
- AHB access against a core reset: ERROR, as above.
- Memory test against traffic: the test is only allowed with ENABLE at 0 and
  no chunk in flight. Traffic offered during the test is not accepted, since
  every ready output is low.
- Descriptor against host data of the same task: the descriptor is stored
  first, as the host rules above require.
- Two descriptors with the same task index: the later is stored only once
  no slot holds a PDU of the earlier, so every fetch request names the task
  whose data the host holds under that index.
