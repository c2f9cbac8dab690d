Ragwort-DIS plan
================

Ragwort-DIS sends iSCSI Data-In PDUs for a four-port 1GbE offload adapter. It
takes read commands and SCSI read data from the host side, builds each PDU
with its BHS, T10 DIF tuples, header and data digests and fixed-interval
markers, and streams it to the TCP offload engine. It keeps the header,
digests and tuples of every unacknowledged PDU in a retransmit buffer, so a
retransmission only re-fetches payload from the host. The block is hardened
flat as ``ragwort_dis`` in IHP SG13G2 at 133 MHz, with seven SRAM macros.

This revision rebanks the retransmit buffer. The kit's new memory release
withdraws the 512x64 single-port macro, so the buffer moves from two 512x64
banks to four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks. Capacity, slot layout
and every latency seen by firmware and the TCP engine stay as they were.

What is seen at the ports and registers is specified in ``interface.rst``.

Data flow
---------

A descriptor enters the four-entry descriptor queue and is written into the
task context, indexed by its task number. Host data words carry the task
number. The queue keeps the task number of each retransmit slot's PDU, 32 x 8
flops written when a slot is taken, and holds a descriptor at its head while
an occupied slot or the segmenter's open burst has its task number. A replay's
fetch request names its data by task number, so it must never meet a later
task with that number. While a descriptor waits, the host port takes no
burst's first word, so the host sees when a task number has moved on. When a host burst starts, the segmenter reads the task's context and
burst state, works out where the current PDU stands, and either resumes a
suspended PDU or asks for the next header. A new PDU takes a retransmit slot,
and its BHS is built one PDU ahead where the next task is already known.

The live path then emits a lane stream: six BHS words, the header digest,
the data segment (host words with a DIF tuple after every 512 bytes) and the
data digest. The framer packs this stream into 64-bit words at 4-byte
granularity, inserts markers, and sends it in chunks on the TCP stream. Beside
the framer, the retransmit controller copies the BHS, digests, tuples and the
PDU's bookkeeping into the PDU's slot.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_cmd``
     - ``rg_cmd``
     - descriptor queue, 4 x 128 bits, and the task number of each slot
   * - ``u_host``
     - ``rg_host``
     - skid buffers for the live and replay host streams
   * - ``u_seg``
     - ``rg_seg``
     - segmenter, task context and burst state macros, slot requests
   * - ``u_hdr``
     - ``rg_hdr``
     - BHS builder
   * - ``u_hdg``
     - ``rg_hdg``
     - CRC32C header digest, 64 bits a cycle
   * - ``u_dif``
     - ``rg_dif``
     - T10 guard over each sector, tuple insertion
   * - ``u_ddg``
     - ``rg_ddg``
     - CRC32C data digest, 64 bits a cycle with byte enables
   * - ``u_conn``
     - ``rg_conn``
     - per-connection state in flops: the open PDU's host offset, DataSN,
       slot and tuple number, the partial guard and the running data
       digest (the reference tag and sector position follow from the host
       offset)
   * - ``u_frm``
     - ``rg_frm``
     - lane packer, markers and their per-connection counts, output
       register, arbitration between live and replay chunks
   * - ``u_rtx``
     - ``rg_rtx``
     - slot table, replay queue, record write queue, replay sequencing
       and context, bank arbitration, host fetch requests
   * - ``u_rbuf``
     - ``rg_rbuf``
     - four bank wrappers with their read-data registers, bank mux
   * - ``u_regs``
     - ``rg_regs``
     - AHB-Lite slave, the domain crossing, the register file
   * - ``u_mbist``
     - ``rg_mbist``
     - memory test bus registers, enable sequencing, read-back mux

The marker counts sit in the framer rather than in the connection table,
because the framer is the only unit that knows where a marker lands once the
stream has been realigned.

Size
~~~~

``NUM_CONN``, the number of connections with state in flops, sizes the block
and does not change its throughput. The first full synthesis (Yosys with the
slow Liberty, the project's synthesis script) gave these counts:

.. list-table::
   :header-rows: 1

   * - ``NUM_CONN``
     - Logic cells (no buffers or ties)
     - All cells
     - Cell area
   * - 4
     - 24,205
     - 26,595
     - 455,870 um2
   * - 8
     - 26,299
     - 33,415
     - 545,545 um2
   * - 10
     - 27,450
     - 34,781
     - 573,736 um2

``NUM_CONN`` is therefore 10, the value nearest the planned 31,000 cells. The
design stays about 11% under that plan even at 10, mostly because the live
path came out at about 12,000 cells against the 19,900 estimated for its
units. The plan's size is corrected to these counts, and the design was neither
padded nor cut to meet it.

Segmentation example
~~~~~~~~~~~~~~~~~~~~

Take an 8 KB task with dif on a connection with ``MRDSL`` 8,192. The data
segment is 8,192 + 16 x 8 = 8,320 wire bytes. Rounded down to whole
520-byte sectors the PDU limit is 7,800, so the first PDU carries 15 sectors
and the second one. Each PDU therefore starts on a sector, and a replay
inserts its stored tuples counting from the PDU's first byte. We chose this
over splitting a sector across PDUs because a split sector would need its
start position and a partial tuple in the record, and the initiator's limit is
still respected.

Retransmit buffer
-----------------

There are 32 slots of 32 words. Slot s lives in bank s mod 4, at rows
(s div 4) x 32 to (s div 4) x 32 + 31, so four consecutive slots spread over
the four banks and their record writes rarely meet.

.. list-table:: Record of one slot
   :header-rows: 1

   * - Word
     - Content
   * - 2 to 5
     - BHS bytes 16 to 47 as sent
   * - 6
     - ``[31:0]`` header digest, ``[63:32]`` data digest
   * - 7
     - connection, data segment length, digest and dif flags, BHS byte 1,
       the bytes to the next marker at the PDU's first byte and the
       marker interval then in force
   * - 8 to 23
     - DIF tuples, one per sector
   * - 24
     - task, host data offset and length (for the host fetch request),
       and the LUN byte

BHS words 0 and 1 are not stored. Word 0 holds only the opcode, the flags
byte and the data segment length, and word 1 only the LUN, so a replay
rebuilds both from words 7 and 24. Each live beat then writes at most one
record word, and the bank needs no second write in a cycle.

The banks are single-port. Record writes go through a four-entry write queue.
A replay's first read, issued straight from the request register, yields to a
record write waiting for the same bank, and the replay then starts from the
queue one cycle later. A start from the replay queue waits for a cycle in
which no release removes a queued replay, so that the queue moves by at most
one place a cycle. Whether a release hits the queue is read from a queued
flag per slot, so the 32 slot compares of the queue stay out of the path to
the bank enables and the record clock gates. Every later replay read wins its bank. Without that
exception a TCP engine repeating bad requests for one bank could hold a record
write back for ever, as the pipeline model showed (``models.rst``). A slot
becomes complete when its last byte has been sent and its last record write
has reached the bank.

A slot can also be replayed while its PDU is still being sent, once the first
word of its header chunk has left. The framer counts, for each connection, the
payload of the PDU in progress as its items are taken. We keep this count by
connection in flops rather than by slot, because only the PDU in progress on
a connection can be partly sent (10 counters of 12 bits instead of 32), and a
record word would have to be read back through the bank queue in the cycle
that needs it. The replay reads the count through its connection from record
word 7 in the cycle after its header chunk starts, and takes it as its own
when its slot has not finished. Its output stage is then busy with the header
chunk, so no live word of that connection can leave in between. The output
register has one skid entry behind it. Inside a chunk the framer writes a
word whenever that entry is empty, and a chunk starts only when the output
register is empty, so the TCP engine's ready drives only these two registers
and not the framer's item logic. A chunk therefore starts no earlier than
the cycle after the previous chunk's last word has left, and a replay that
arrives while that word is held still goes ahead of the next live chunk. The
workload run's PDU interval stays at 1,055 cycles. Three rules keep the replay on the values that were sent.
A replay of a partly sent PDU starts only once its header record (BHS words
and header digest) has reached the bank. Its tuple and data digest reads wait
until the record writes queued before the snapshot have reached the bank. A
release frees the slot only when the replay has ended and the last record
write has landed, so the slot is never given to a new PDU while the old one
still writes.

Replay stages
~~~~~~~~~~~~~

The replay latency stays at 5 cycles, as before the rebank. The trick is to
read record word 7 first, straight from the request register, because the
first output word needs the connection (``tcp_tid``) and the marker position,
and a marker can fall at byte 0 or 4 of the BHS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - request accepted into the request register at the east edge
   * - E1
     - bank captures the address of record word 7, issued from the
       request register
   * - E2
     - bank captures the address of word 24, and word 7 is in the
       read-data register
   * - E3
     - BHS word 0, rebuilt from word 7, and the connection and marker
       state of word 7 are registered
   * - E4
     - bank mux, source select, marker merge and realignment into the
       output register
   * - E5
     - first word transferred

The slot check runs beside the first read and cancels the output for a bad
request. Two paths are hard. E0 to E1 runs from the east edge to a bank's
address pins through the arbitration in one cycle, so the request register's
slot bits form the bank select and row directly and the arbitration only
decides whether a queued write yields. E3 to E4 brings bits of all four banks
and of the live source into one mux, then one marker merge and one 4-byte
rotate, so every select of that stage is registered a cycle ahead.

The replay payload arrives on its own host stream after a fetch request on
``host_replay_req``. A live burst stalled for a free slot therefore never
blocks a replay, and the host is told exactly which replays run, in order.

PDU-to-PDU budget
~~~~~~~~~~~~~~~~~

The throughput workload is a run of 8 KB tasks of one connection, each one
host burst, with dif, both digests, ``MRDSL`` 8,320 and markers every 8,192
bytes. One PDU is 48 + 4 + 8,320 + 4 = 8,376 bytes, or 1,047 words, and
gets at most one marker word. Inside the PDU the output is idle for one
cycle after the sixth BHS word, while the 4-byte header digest is packed with
the first payload lane. The host also stalls for one cycle per sector while
the tuple goes in, but the output stays busy then. A PDU of 1,048 words with
its marker therefore takes 1,049 cycles. The adapter needs one PDU every
1,060 cycles, so the live path and framer may lose at most
1,060 - 1,047 - 1 - 1 = 11 cycles between PDUs. The bench's workload run
measures an interval of 1,055 cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
   * - core
     - ``clk_core``
     - 7.5 ns
     - 40 ns
     - 0.225 ns in ``func``, 1.2 ns in ``shift``
   * - fabric
     - ``clk_fab``
     - 20 ns, asynchronous to core
     - 40 ns
     - 0.6 ns in ``func``, 1.2 ns in ``shift``

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Mode
``func`` holds ``scan_en`` and ``scan_mode`` at 0, mode ``shift`` at 1.

The only crossing is the register handshake between the AHB-Lite slave on
``clk_fab`` and the register file on ``clk_core``, plus the interrupt level
and the two reset observations. Each crossing is a two-stage synchronizer
(``rg_sync``). The held address, data and write flag are qualified by the
synchronized toggle, so they are constrained by a ``set_max_delay`` of one core
period with the clock latencies ignored. No crossing is claimed static.

Resets and the handshake follow ``interface.rst``. The incoming toggle of each
half passes one synchronizer stage more than the other domain's reset
indication, so a toggle that a reset clears is always seen after the reset,
and the surviving half reloads its record of the toggle while the reset is
seen. Without this a fabric reset after an odd number of accesses could reach
the core as a phantom access.

The slave's reset is released two ``clk_fab`` edges after ``rst_fab_n``, but
an address phase may come at the first edge. We keep it in address-phase
registers that have no reset and load while the slave is in reset, and
``ahb_hreadyout`` is the slave's ready register gated low by that held
transfer. The slave then takes the held transfer at its first edge out of
reset, as if it had just arrived. During reset the bus is IDLE, so the held
transfer is empty and ``ahb_hreadyout`` stays high. No reset port reaches any
flop but the synchronizers.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``host_*`` (live, replay and fetch request)
     - west
     - core
     - 3.0 ns
   * - ``cmd_*``
     - west
     - core
     - 3.8 ns
   * - ``tcp_*``
     - east
     - core
     - 3.4 ns
   * - ``rtx_*``
     - east
     - core
     - 3.8 ns
   * - ``ahb_*``
     - south
     - fabric
     - 10 ns
   * - ``mbist_*``
     - south
     - core
     - 3.75 ns
   * - ``scan_in``, ``scan_out``
     - south
     - both, in ``shift``
     - 10 ns

The memory test ports are registered at the south edge on both sides, so we
give each side half of the core period. Scan ports get a quarter of the 40 ns
shift period.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Registers are fully scanned in 8 chains, split between the domains in
proportion to their flops, and no chain mixes clocks. At the RTL freeze the
core had 6,447 of the 6,550 flops, which gave seven chains of 921 and a
fabric chain of 103. In run R16, after the changes below, the seven core
chains hold 962 to 969 flops and the fabric chain 121 (6,891 in all). Chains are stitched by location after global placement, and none ends on
a synchronizer's first stage, whose output must feed only the second stage. Clock gates are
``sg13g2_slgcp_1`` cells behind ``rg_clock_gate``, with ``scan_en`` on their test
enable. They gate the per-connection state entries and the per-connection
configuration registers. While ``scan_mode`` is 1 the macros are disabled and
the reset synchronizers are bypassed from the reset ports.

Macro clock and hold
~~~~~~~~~~~~~~~~~~~~

At the slow corner the macros give read data 5.15 to 5.3 ns after their clock
(the kit's Liberty, ``A_DOUT``), and ask for up to 1.05 ns of hold on data and
mask and 0.85 ns on address. We tap the macros' clock pins about 0.5 ns ahead
of the register leaves, for three reasons:

- The read path then has 7.5 - 0.225 - 5.3 + 0.5 = 2.5 ns for the wire and
  the setup of the read-data register, instead of 2.0.
- Hold at the macro inputs falls from 1.05 ns to about 0.55 ns, less a
  register's clock-to-output of about 0.3 ns.
- The E0 to E1 replay address path loses the same 0.5 ns, and keeps about
  6.5 ns less wire and setup, which is enough for the 1 mm from the east edge
  to the farthest bank.

Hold buffers close what remains. Each 256x64 macro has 256 data and mask
inputs (functional and test) and 16 address inputs, and the 256x32 macro has
128 and 16, so 6 x 272 + 144 = 1,776 inputs are hold-critical. At about one
delay cell each, 1,800 delay cells are reserved along the pin edges and
counted in the area.

Floorplan
---------

The outline is a rectangle of 3:2, long side east-west. It is sized so that
the standard-cell area at the floorplan, scan flops included, plus the macro
area is 52% of the core.

The trial floorplan used an estimate of 640,000 um2 of cells, hold buffers
included, which gave a die of 1,950 x 1,300 um. At RTL freeze the cell area
is measured at the floorplan, after scan replacement and tie insertion and
before any buffer, in the floorplan stage's own cell report. The outline is
then kept fixed for later netlists, and the floorplan stage warns when a
netlist's cells alone would need a wider die than the frozen one.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at the floorplan (28,261 logic cells, 6,582 of them
       scan flops, and 5,060 ties)
     - 660,102 um2
   * - macros (6 x 784.48 x 118.78 + 416.64 x 118.78)
     - 608,572 um2
   * - core at 52%
     - 2,439,758 um2
   * - die width W solving (W - 40) (W / 1.5 - 40) = 2,439,758
     - 1,963.1 um
   * - die, rounded up to a multiple of 6 um so that it stays exactly 3:2
     - 1,968 x 1,312 um (2,582,016 um2)
   * - core, with 20 um on every side for pins and ring
     - 1,928 x 1,272 um, 51.7% used
   * - monitor keep-out, a tenth of the die area
     - 508.1 x 508.1 um, centred at (787.2, 656.0) um

The 5,060 ties are constants that the cells or macros ask for and the
design leaves unused. 4,883 hold the reset pin of a scan flop high: the kit's
only scan flop has a reset (``sg13g2_sdfrbpq_1``), and the datapath registers
(payload pipeline, CRC state, descriptor queue, connection table) need none,
because they are always written before they are read. 160 hold the byte-mask
pins of the two task context macros and the burst state macro high, because
the segmenter writes whole words. Seven hold ``A_DLY`` high, as the macro
datasheet asks. Two are the inputs of the reset synchronizers' first stages,
which load 1 once the reset is released, and the last eight drive the
``scan_out`` ports until the chains are stitched, when they are removed. None
stands for logic that serves no function. One tie cell drives each pin today,
and nearby loads could share one. The revision cells and the spare groups'
ties, added for release 1.1, are described under spare cells below.

Three RTL changes after the freeze, each with its reason in the review
table or a run record (partial replays, review case S1; AHB transfers taken
from the first edge after a fabric reset; one copy of the memory test's
enable register beside each macro group, run R4's -0.69 ns on the bank
enables), grew the cells at the floorplan to 688,657 um2 (30,056 logic cells,
6,809 scan flops, 5,200 ties, run R6). The outline stays frozen, as the
specification's limits hold it, so the core starts at 52.9% used instead of 51.7%.

The cell figure counts no hold or repair buffers. The trial estimate carried
about 1,800 delay cells for hold, but the early macro clock leaves far fewer
(597 in the first routed run), so the frozen outline has a little less room
for repair than the trial one.

The keep-out is for the chip's process and temperature monitor. Rows are cut
inside it before the power grid is built, so no followpin rail or its vias
fall inside, and it carries a hard placement blockage and a routing blockage
on Metal1 to Metal3. Wires may cross it on Metal4 and Metal5, with no repeater
for its 508 um. An unrepeated wire's delay grows with the square of its
length, and repeaters turn that into a linear growth ("Technology and
Reliability Constrained Future Copper Interconnects, Part II: Performance
Implications", section II-A, Delay of RC Wires). So a net that crosses the
keep-out is driven by a strong buffer at its edge, and a net that goes around
it, up to 1 mm longer, gets repeaters along the way.

Macros
~~~~~~

The macros are wide strips that block Metal1 to Metal4, with every pin on one
long edge. Metal5 runs east-west, so no signal crosses a macro north-south,
and every channel behind a macro opens only at its ends. Those mouths carry
every signal of the macros behind them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Place
     - Orientation
   * - task context, low word
     - ``u_seg/u_ctx0/u_mem``
     - north edge, west
     - R0, pins down into the context channel
   * - task context, high word
     - ``u_seg/u_ctx1/u_mem``
     - second row north, west
     - R0, pins down to the segmenter's region and the strip above the
       keep-out
   * - burst state
     - ``u_seg/u_burst/u_mem``
     - south edge, west corner
     - MX, pins up
   * - retransmit bank 0
     - ``u_rbuf/u_bank0/u_mem``
     - north edge, east
     - R0, pins down into its channel
   * - retransmit bank 1
     - ``u_rbuf/u_bank1/u_mem``
     - second row north, east
     - R0, pins down to the centre-east region
   * - retransmit bank 2
     - ``u_rbuf/u_bank2/u_mem``
     - second row south, east
     - MX, pins up to the centre-east region
   * - retransmit bank 3
     - ``u_rbuf/u_bank3/u_mem``
     - south edge, east
     - MX, pins up into its channel

Channels are 100 um. Only bank 0, bank 3 and the task context low word face
a channel. The high word faces south onto the segmenter's region, so its
nets never enter the low word's channel (release 1.x faced both words into
one channel, see "Release 2.0" below). The two north rows leave 1,928 - 2 x
784.5 = 359 um of the core's width beside the macros, shared between three
openings. We size each from its net count in the synthesized netlist at 2.5
usable tracks per um, on Metal2 and Metal4 together (their 0.48 um pitch
gives 4.2 tracks per um, of which we count 60%). The three need 226 um, and
the spare 133 um is shared in proportion, so each mouth is 1.59 times as
wide as its nets need (run T1).

.. list-table:: Channel mouths
   :header-rows: 1

   * - Opening
     - Nets
     - Needed
     - Width
   * - west mouth of the task context channel (the low word's data in and
       out, address and control)
     - 140
     - 56 um
     - 88.8 um
   * - gap between the pairs (the low word's memory test bus, arriving on
       Metal4 over the keep-out)
     - 141
     - 56 um
     - 90.4 um
   * - east mouth of bank 0's channel (its data, mask, address and
       control)
     - 283
     - 113 um
     - 179.5 um

The west region holds the command and host ingress, the segmenter, the DIF
unit and the digest engines. The 64-bit datapath runs east through the south
band under the keep-out into the centre-east region, which holds the
retransmit controller, the bank mux, the framer and the output register beside
the east pins. Every read-data register takes ``A_DOUT`` straight into D,
under a clock gate rather than behind a hold mux, and is placed beside its
pin and held there through global placement. Left to the placer, which sees
no macro in a net's way, the task context registers went to the far side of
a macro and their read nets routed 1.7 mm around it. The AHB
bridge and the memory test bus registers sit in the south band beside their
pins. The register that forces the functional macro enables off in memory
test has one copy for each bank in ``u_rbuf`` and one each for the task
context pair and the burst state macro in ``u_seg``, all loaded from the same
next-state value. A single copy in the south band missed the banks' ``A_MEN``
pins by 0.69 ns at slow in run R4.

Pins
~~~~

The west edge has the command and host ports, the east edge the TCP stream
and retransmit requests, and the south edge AHB-Lite, scan, the memory test
ports, clocks and resets. Signals use Metal2 to Metal5. The clocks enter on
the south edge below the keep-out.

Power grid
~~~~~~~~~~

Metal1 followpin rails feed the rows. Metal5 straps run over the macros,
across their Metal4 supply pins, and over the logic. TopMetal1 stripes join the
straps and are the block's supply pins. TopMetal2 is left to the chip. The
static IR-drop limit of 3% per rail is the block's share, measured with the
feed points at the chip grid's expected TopMetal2 crossings. We expect the
chip to run TopMetal2 east-west with one strap for each net every 150 um, VSS
half a pitch above VDD. Sign-off feeds each rail only where those straps
cross the block's TopMetal1 stripes (225 points on VDD and 210 on VSS), and
``make power-sources`` writes the points from the floorplan into the
sign-off configuration.

Memory list
-----------

The flow never reads the kit's SRAM folder directly. A setup script writes,
at build time, the list of the kit's SRAM views without the withdrawn 512x64
shape, and the flow takes every macro view from that list. A check fails on
any instance of the 512x64 in any netlist or layout.

Spare cells and metal-only changes
----------------------------------

A late fix after the chip's base layers are made can change only the metal.
The block therefore carries groups of spare cells that such a fix can wire
in, and the revision field of the ``ID`` register is set by cells that a
metal change can rewire. The rule for such a change is that no instance is
added, removed, moved, resized or turned, fill included. Wells, implants,
active, poly and contacts then stay as made, and only wires and vias on
Metal1 and above change. The power grid's TopMetal1 and its vias are not
touched either, since a functional fix needs no supply change.

Spare groups
~~~~~~~~~~~~

The mix follows what the design's logic and its repairs use. Run R16's routed
netlist has these counts among its most used cells:

.. list-table:: Cells of run R16's routed netlist
   :header-rows: 1

   * - Cell
     - Count
     - Cell
     - Count
   * - ``sdfrbpq_1``
     - 6,776
     - ``xnor2_1``
     - 1,964
   * - ``buf_1``
     - 6,231
     - ``a22oi_1``
     - 1,804
   * - ``nand2_1``
     - 4,285
     - ``buf_4``
     - 1,426
   * - ``inv_1``
     - 2,609
     - ``nand3_1``
     - 957
   * - ``nor2_1``
     - 2,461
     - ``mux2_1``
     - 719
   * - ``a21oi_1``
     - 2,433
     - ``buf_2``
     - 622
   * - ``o21ai_1``
     - 2,389
     - ``dlygate4sd3_1``
     - 597
   * - ``buf_8``
     - 2,314
     - ``slgcp_1``
     - 78

A group holds 19 cells: two ``inv_1``, one ``inv_4``, one ``buf_2``, one
``buf_8``, two ``nand2_1``, one ``nand3_1``, two ``nor2_1``, one ``a21oi_1``,
one ``o21ai_1``, one ``a22oi_1``, one ``xor2_1``, one ``xnor2_1``, one
``mux2_1``, one hold delay cell ``dlygate4sd3_1``, one scan flop
``sdfrbpq_1`` and one clock gate ``slgcp_1``. Their 42 inputs are tied low
through six ``tielo`` cells, each shared by at most 8 inputs because the
kit's fanout limit is 8. Outputs are left open. An open output drives no
gate, so it cannot float an input, and a tied input holds its cell in one
state, so the cell draws only leakage. The flop's reset is tied low as well,
which holds it cleared. The cells sit abutted in two rows 44.2 um long, 323.0
um2 with the ties.

There are 40 groups, 12,919 um2, which is 1.5% of the 864,113 um2 of standard
cells in run R16's routed design. With the 32 revision cells they raise the
core's use at the floorplan from 53.2% (run R16's 696,704 um2 of cells and
ties and 608,572 um2 of macros in 2,452,416 um2) to 53.8%, and after routing
from 60.0% to about 60.6%. The spares are placed at global placement, so
the floorplan's own figure does not change. Run R18 measured 56.5% at
global placement (R16 56.0%) and 60.8% after routing (R16 60.3%), of the
2,441,021 um2 core that the sign-off command counts.

Six groups stand at the channel mouths, one per mouth, outside the channel
and outside a 60 um corridor in front of it, where the mouth's buffers and
the wires to the macro pins run. In the gap between the north macro pairs
the mouth buffers fill every row, so the two inner mouths' groups stand at
the gap's south end, above the keep-out. No group goes inside a channel, the
keep-out, a macro's halo, or the 30 um in front of a macro's pin edge, where
the read-data registers and hold buffers of its pins sit.

The other 34 groups are shared between the zones in proportion to the cell
area of the units that the floorplan puts there, so that spares are densest
where the logic is. The west zone (command and host ingress, segmenter, DIF,
header builder, digests and connection table, 163,539 um2 at placement) gets
19, the centre-east zone (retransmit controller, banks' logic and framer,
103,140 um2) 12, and the south band under the keep-out (registers and memory
test bus, 28,789 um2) 3. In each zone the groups stand on an even grid whose
pitch is chosen so that the zone's count of grid points finds a place: about
146 um in the west and 259 um in the centre-east.

Detours
~~~~~~~

The pitch bounds the detour that a fix makes to reach a spare. On a square
grid of pitch P no point is further than P from a group, so the new wire,
there and back, is at most 2P. A stage that drives a wire of length L costs
about 0.7 R c L + 0.4 r c L², with R the driver's resistance and r and c the
wire's per unit length ("Technology and Reliability Constrained Future Copper
Interconnects, Part II: Performance Implications", section II-A, the stage
delay with its switching constants 0.4 and 0.7). The first term is taken
here from the slow Liberty's tables on the slower edge, at a 0.15 ns input
edge, with the wire's capacitance lumped at the output. The second uses the
flow's wire model (2.07 ohm and 0.173 fF per um).

.. list-table:: One stage driving a detour at slow
   :header-rows: 1

   * - Case
     - Detour
     - Wire term 0.4 r c L²
     - ``nand2_1`` stage
     - ``buf_8`` stage
   * - west grid, 2P
     - 292 um
     - 12 ps
     - 0.50 ns
     - 0.20 ns
   * - centre-east grid, 2P
     - 518 um
     - 38 ps
     - 0.79 ns
     - 0.25 ns
   * - middle of a bank's channel to its mouth group and back
     - 904 um
     - 117 ps
     - 1.32 ns
     - 0.37 ns

The wire's own term equals a ``buf_8``'s drive term at 0.7 R / (0.4 r), about
465 um, so a detour on the grid needs no repeater if the group's ``buf_8``
drives its long leg, which is why each group has one. A fix made this way
costs about 0.5 ns in the west and 0.65 ns in the centre-east: the original
driver's stage with the outward leg, the spare gate, and the ``buf_8``. A
fix with a small gate driving the detour directly costs 0.5 to 0.8 ns on
its own.

The grid bound does not hold inside the channels and the pin bands, which
stay free for the cells of the macro pins. A read-data register in the
middle of a bank's channel is about 452 um from the nearest group, and its
fix would cost well over a nanosecond, more than the 2.5 ns left on the read
path for wire and setup can spare. Such a fix is made on the shared signal
in front of the mouth (a read strobe or a select before it enters the
channel), not at the pin. The bank mux select of stage E4 is registered a
cycle ahead, so a fix to it goes in front of its register, in E3, and not
between the register and the mux. Before a fix is committed, its path is
timed at slow and fast on the ECO's database with the new wires extracted.

Spares are fixed and marked ``dont_touch`` before global placement, so the
placer works round them. Scan stitching skips them (the stitcher takes no
``dont_touch`` cell, and the spare flop's clock pin is tied), the clock tree
never reaches them, and repair, hold fixing and the timing ECO can neither
resize nor reuse them or their tie nets. Only a functional ECO, from its
change list, may connect them, and the spare check reads the final database
and fails on a group that is missing, moved, partly used outside such a
list, or has an input left open.

A fix that needs a flop
~~~~~~~~~~~~~~~~~~~~~~~

A spare flop has no clock, reset or scan connection of its own, so its
change list makes all of them:

- Clock. ``CLK`` joins the clock net of a register that it works with: an
  ungated ``clk_core`` leaf net for a pipeline register, or the output net of
  the clock gate of the state it belongs to. A leaf driven by a ``buf_4``
  tap moves its other sinks 20 to 30 ps later for every 20 fF added (100 um
  of wire), which the clock tree never balanced, so the tap stays within
  50 um of the leaf's driver and the fix is timed for hold at fast with the
  new wires. The group's delay cell closes a hold miss that the new flop
  causes.
- Reset. A register that needs none gets ``RESET_B`` from one of the group's
  inverters fed by its tie, which gives a constant 1. One that needs a reset
  joins the synchronized reset net of its domain, as the register beside it
  has it.
- Scan. The flop joins the nearest chain on the same clock: its ``SCD`` takes
  the ``Q`` net of the flop before it in that chain, the next flop's ``SCD``
  moves to the spare's ``Q``, and ``SCE`` joins ``scan_en``. That chain
  becomes one flop longer, and the scan shift simulation and shift-mode hold
  are run again with the chain report updated. A spare clock gate's ``SCE``
  joins ``scan_en`` as well.

Revision cells
~~~~~~~~~~~~~~

``ID[15:0]`` is the revision, the major release in ``ID[15:8]`` and the minor
in ``ID[7:0]``. Each of its 16 bits is a ``tiehi`` and a ``tielo`` placed side
by side, and the bit's net reaches one of them. The RTL wrapper,
``rg_revision``, takes the value as a parameter, and synthesis keeps both
cells of every pair. The floorplan stage marks them ``dont_touch`` before the
tie cells are separated, and the pairs stand fixed in two rows of eight just
north of the ``ahb_hrdata`` pins, beside the register read-back logic.
Changing a bit moves its net from one cell's output to the other's, a change
on Metal1 and the vias and wires above it. Release 1.1 reads ``0x52440101``.
A metal-only revision bump comes with its RTL patch of the wrapper's
parameter, so that the equivalence check and the testbench expect the new
value.

Functional ECO
~~~~~~~~~~~~~~

A functional change is a change list applied to the routed database: pins to
disconnect, pins to connect to a net, and the spare cells that it uses. The
ECO script moves and adds no instance, routes again only the nets that the
list touched, and writes the database and GDS that sign-off reads. A check
then compares the new GDS with the release's layer by layer. It names every
layer that it compares, fails on any difference on a layer that is not a
metal or via layer, and lists the metal and via layers that changed.

Release 1.2 change list
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the DataACK request (``CTRL[1]`` DATA_ACK and the A bit of
BHS byte 1) and reads ``0x52440102``, as a change list on release 1.1's
routed database (``eco/data_ack/changes.txt``). Its RTL is the RTL of record,
and synthesis of it is what the change list is proved against. The points
where it goes in were found by query in release 1.1's routed netlist, whose
names are those of runs R18 and R19.

.. list-table:: Insertion points in release 1.1's routed netlist
   :header-rows: 1

   * - Function
     - Net or pin
     - Where
   * - F of BHS word 0 (``final_flag`` with ``hd_index`` 0)
     - ``_24463_``, the ``nor2_1`` ``_55275_``
     - (474, 601) um, west
   * - BHS word selected over host data
     - ``_24096_``, the ``nor2_1`` ``_54860_``
     - (454, 601) um
   * - byte 1 bit 6 of the BHS word, inverted and ORed with the host select,
       upstream of ``sg_data[14]`` and so of the header digest and the record
       write
     - ``_24481_`` into pin ``B2`` of the ``a22oi_1`` ``_55295_`` that feeds
       ``sg_data[14]``
     - (513, 730) um
   * - ``CTRL`` write enable, low in the cycle of the write
     - ``_23855_``, the ``nand2_1`` ``_54561_``
     - (705, 144) um, south band
   * - write data bit 1
     - ``net20589``, a buffered copy of ``u_regs.request_wdata[1]``, whose
       own net has eight loads already
     - (680, 166) um
   * - read-back lane of ``CTRL[1]``
     - pin ``C`` of the ``nand4_1`` ``_62963_``, which collects the global
       read terms of ``core_rdata[1]``, with ``net18806`` (address 0) for
       the term
     - (717, 132) um

The A bit is F of word 0 ANDed with DATA_ACK and with the BHS select, put in
at the ``B2`` input of the ``sg_data[14]`` register's AOI22. The select term
keeps host data beats unchanged. ``hd_index`` rests at 6 or 7 during them,
but it is 0 before the first header after a core reset or a memory test,
while ``final_flag``, which has no reset, may still hold 1. The read-back
term is ``~(addr0 & DATA_ACK)``, and it joins the bit's NAND4 through an AND
with the input that it takes from. ``request_address[6]`` already forces
that NAND4's output high through ``_62960_``, and the stage after it selects
between the global and the per-connection terms, so the term needs no
address bit 6 of its own. The flop's ``D`` is a ``mux2_1`` that holds ``Q``
unless the write enable is low.

.. list-table:: Spares by group, and the detour of each new net
   :header-rows: 1

   * - Group
     - Spares
     - New nets (Manhattan length)
   * - g25, south band (652, 147) um
     - ``sdfrbpq_1``, ``mux2_1``, ``a21oi_1``, ``nand2_1``, ``inv_1``,
       ``buf_8``
     - ``cfg_data_ack`` to the mux, the read term and the ``buf_8`` (under
       40 um), and to ``irq_enable_q[1]/SCD`` (15 um); ``cfg_data_ack_next``
       (30 um); ``_23855_`` extended 60 um; ``net20589`` 50 um;
       ``net18806`` 80 um; the read term's three nets to ``_62963_`` 70 um;
       the reset net ``net19768`` extended about 160 um from the ``ENABLE``
       register; ``net22596`` (``scan_en``) about 45 um
   * - g17, west (491, 597) um
     - ``nand3_1``, ``inv_4`` (gate area only)
     - ``data_ack_west`` from the g25 ``buf_8``, 611 um, to the ``nand3_1``
       and the ``inv_4``'s input; ``_24463_`` and ``_24096_`` extended 35
       and 55 um
   * - g21, west (491, 745) um
     - ``nand2_1``, ``inv_1``
     - ``bhs_ack_n`` from g17, 150 um; ``_24481_`` extended 35 um; the new
       ``B2`` net 35 um

Ten spares are used, and no group loses its flop or clock gate but g25's.
The 611 um leg crosses the keep-out on Metal4 or Metal5 or goes round it.
It is driven by the group's ``buf_8``, as the detour rule asks for a leg
longer than 465 um.

The first routing of the list broke the antenna rule on that leg alone: at
the ``nand3_1`` input (0.242 um2 of gate) its Metal4 gave a cumulative ratio
of 377 against the kit's 200. A diode would be a new cell, and jumpers in
the incremental route moved 254 other nets and left two violations. The
list therefore connects the g17 ``inv_4``'s input (0.967 um2) to the leg as
well, which brings the ratio to about 75. Its output stays open, as every
unused spare's does, and it switches only when DATA_ACK is written. A long
new net into a small gate needs this check at planning time, and the rule
for a plan is to give such a leg a large gate at its end.

Each new path's slack is estimated from release 1.1's timing at its
insertion point (run R19's routed database and parasitics, propagated
clocks) less the delay of the new stages, taken from the slow Liberty's tables on the slower edge at a 0.15 ns
input edge, with the flow's wire model of release 1.2 (``scripts/stage_delay.py --ohms 2.07 --ff 0.173``). A stage
that adds delay only raises hold slack, so hold at fast is estimated for the
new flop's own paths and for the leaf that gains it.

.. list-table:: New paths, estimated before the change
   :header-rows: 1

   * - Path
     - Release 1.1 slack
     - Added at slow
     - Setup estimate
     - Hold estimate at fast
   * - ``_24481_`` to ``sg_data[14]`` through the g21 ``nand2_1`` and
       ``inv_1``
     - 2.937 ns
     - 0.265 ns
     - 2.67 ns
     - above release 1.1's 0.360 ns
   * - BHS select ``_24096_`` to ``sg_data[14]`` through all three gates
     - 2.168 ns (its worst, to ``sg_data[1]``)
     - 0.71 ns against the path it replaces
     - 1.46 ns
     - above 0.3 ns
   * - ``cfg_data_ack`` to ``sg_data[14]`` (``buf_8``, 611 um, ``nand3_1``,
       150 um, ``nand2_1``, ``inv_1``)
     - new
     - 0.97 ns after clock to Q
     - about 5 ns
     - not a hold path of concern (a register that changes only on a write)
   * - ``_31190_`` and ``net18806`` to ``core_rdata[1]`` through the read
       term
     - 1.997 and 1.893 ns (maximum delay from the fabric side)
     - 0.265 and 0.45 ns
     - 1.73 and 1.44 ns
     - above release 1.1's 0.265 ns
   * - ``_23855_`` to the DATA_ACK flop through the ``mux2_1``
     - 3.112 ns (to ``enable_q``, the same enable)
     - 0.35 ns against the ``o21ai_1`` it parallels
     - 2.8 ns
     - about 0.15 ns (``Q`` through the mux back to ``D``)
   * - scan, ``irq_enable_q[0]`` to the flop and the flop to
       ``irq_enable_q[1]``, on one leaf
     - 0.200 ns (the pair that the flop goes between)
     - none
     - shift mode, 40 ns
     - about 0.19 ns each
   * - other sinks of ``clknet_leaf_5_clock_tap_south_net_regs``
     - 0.265 to 0.586 ns hold
     - the flop's ``CLK`` and 15 um, about 6 fF on a ``buf_8`` leaf, a few
       ps later
     - unchanged
     - above 0.25 ns

The DATA_ACK flop follows the procedure for a flop fix:

- Clock. ``CLK`` joins ``clknet_leaf_5_clock_tap_south_net_regs``, an
  ungated ``clk_core`` leaf whose ``buf_8`` stands 13 um from the flop, inside
  the 50 um rule. The leaf has four sinks, so it stays under the fanout limit
  of 8, and its other registers are timed again for hold at fast on the ECO's
  database.
- Reset. ``RESET_B`` joins ``net19768``, the synchronized core reset net of
  the ``ENABLE`` register, which then has eight loads. The registers beside
  the flop share ``net19835``, which has eight already. DATA_ACK resets to 0
  with the core.
- Scan. The flop goes into ``chain_1`` between ``irq_enable_q[0]`` and
  ``irq_enable_q[1]``, which stand beside it on the same leaf. ``SCD`` takes
  ``irq_enable_q[0]``, ``irq_enable_q[1]/SCD`` moves to ``cfg_data_ack``, and
  ``SCE`` joins ``net22596``, the nearest branch of the ``scan_en`` tree with
  room (six loads). ``chain_1`` grows from 968 to 969 flops, and the change
  list's ``chain`` line writes the chain report that the scan shift
  simulation of the ECO's netlist reads.

The flop's output net is named ``cfg_data_ack``, the name that synthesis
of the RTL of record gives the register, so that both equivalence checks
pair the two by name.

Before the result is committed, its new paths are timed at slow and fast on
the ECO's database with the new wires extracted (``new_paths.txt`` of the
ECO's build folder), and sign-off runs on it.

Release 2.0
-----------

Release 2.0 is new base layers in the same outline. It closes the task
context read path at its cause, corrects the wire estimate that hid it until
detailed route, and adds a DataACK enable for each connection. It reads
``0x52440200``.

The task context read path
~~~~~~~~~~~~~~~~~~~~~~~~~~

In runs R19 and R21 the worst path at ``6_final`` runs from the low word's
``A_DOUT[44]`` to its read-data register, at -1.687 ns. The hold mux of the
register synthesizes as a ``nand2`` on the macro output and an ``o21ai`` that
takes the register's output back through an inverter. The flow held the
``nand2`` at the pin, but the ``o21ai`` and the register went to their loads
in the segmenter, so the ``nand2_1`` drove 1,611 um of wire (359 fF
extracted) and its edge took 3.3 ns:

.. code-block:: text

   u_seg.u_ctx0.u_mem/A_DOUT[44]     5.442   7.759 ^
   _53861_/Y (sg13g2_nand2_1)        2.496  10.255 v   0.362 pF, slew 3.347
   place19679/X (sg13g2_buf_1)       0.819  11.074 v
   ctx0_rdata[44]$_DFFE_PP_/D                 11.184     slack -1.687

Both words faced one 100 um channel (low word R0, high word MX), so their
128 read bits, 128 write bits, address and control (268 nets) left by the
west mouth of 138.7 um, and the test bus (142 nets) by the gap. Holding the
mux and register at the pins gave one net per bit out of the channel, plus a
second one for each bit whose feedback inverter went south with the
segmenter's loads, and global route overflowed: 3,103 in R17, 3,237 in S10
and 890 in S11, which copied the inverters. Of S10's overflowing gcells, 1,745
lay over the pair and in its two mouths.

The fix has two parts, and both attack the net count in the mouths:

- The high word is placed R0, pins down. Its nets never enter the channel,
  which keeps the low word's 140 functional nets and 141 test nets. The west
  mouth needs 56 um and gets 88.8 um, where the two words needed 107 um. The
  word spans x = 109 to 893 um, so its pins west of the keep-out (x below
  533 um) face the segmenter's region, and the rest face a strip of seven
  rows (38 um) between the macro and the keep-out. The read-data registers
  and hold buffers of those pins stand in that strip, and their nets leave
  it westward on Metal3 and Metal5 or cross the keep-out on Metal4 and
  Metal5. The strip is 78% full at placement in run T1 (7,403 of 9,522
  um2), with 91 tie cells and some descriptor queue and memory test flops
  besides the registers, so little room is left there for repair.
- Every read-data register takes ``A_DOUT`` into D under a clock gate
  (``sg13g2_slgcp_1``, enabled by ``read_done``, test enable ``scan_en``)
  instead of a hold mux. There is no feedback net and no first gate to
  strand, so the register stands at its pin and one net per bit leaves the
  channel, as in R18, which routed.

A register stage after the read-data register was the third candidate. It
would put a cycle into every burst start, across which the workload's PDU
interval (1,055 cycles) is measured, so it was not taken.

.. list-table:: Budgets of the read paths at slow
   :header-rows: 1

   * - Path
     - Stages (slow Liberty, flow wire model)
     - Budget
     - Run T4, ``5_groute``
   * - ``A_DOUT`` to the read-data register, 15 um
     - macro clock to output 5.45 ns, wire under 0.01 ns, setup 0.37 ns,
       uncertainty 0.225 ns, macro clock lead 0.5 ns
     - 1.9 ns of slack
     - +1.78 ns (low word), +2.08 ns (high word), +1.67 to +1.86 ns
       (banks)
   * - task context read-data register to the segmenter, 700 um
     - clock to Q 0.46 ns, two ``buf_8`` over 350 um each 0.52 ns, then
       the 21-bit length arithmetic of the task load and setup
     - positive, the arithmetic not timed alone
     - +0.20 ns (low word), +3.19 ns (high word)
   * - bank read-data register through the bank mux, marker merge and
       rotate to the output register (E3 to E4)
     - clock to Q 0.46 ns, up to 700 um out of the channel for banks 0
       and 3, the four-way mux and the framer's merge and rotate
     - positive, with the read registers clocked at the mean register
       arrival
     - +0.50 ns

The read-data registers and the gate clocks are balanced to the mean
register arrival, so the gated launch adds nothing (row B1 of the review).
The stage delays come from ``scripts/stage_delay.py`` at a 0.3 ns input edge,
and the last column from the timing of run T4's global route with the
corrected estimate described below.
At placement the new floorplan's congestion map has no overflow (run T1,
Metal2 45.4%, Metal3 55.3%), against R17's 3,103 with the same registers at
the pins.

Why slack dropped from global route to detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the 20 worst ``6_final`` endpoints of release 1.2's base layers
through the same pins at ``5_1_groute`` (estimate from the global route) and
at ``6_final`` (extracted SPEF). No cell on those paths was resized or moved
between the two, clock latency moved each by under 0.07 ns, and the router
made no detour (routed nets are 2 to 9% shorter than their global routes).
The loss is load capacitance: 30.9 of the 32.6 ns lost over the 20 paths
comes from cell delays on heavier loads, and 1.6 ns from slower edges at
clock gate enables.

.. list-table:: Wire RC per um, estimate against extraction
   :header-rows: 1

   * - Layer
     - Platform estimate
     - Extraction, nominal
   * - Metal2
     - 2.54 ohm, 0.169 fF
     - 0.44 ohm, 0.159 fF
   * - Metal3
     - 1.54 ohm, 0.183 fF
     - 0.44 ohm, 0.194 fF
   * - Metal4
     - 0.63 ohm, 0.166 fF
     - 0.44 ohm, 0.165 fF
   * - Metal5
     - 0.68 ohm, 0.086 fF
     - 0.44 ohm, 0.196 fF

The extracted capacitance counts coupling (61% of it on these nets) as
grounded, and the slow corner takes it 12% higher. The long nets run 55% of
their length on Metal5, where the estimate had less than half of the
capacitance, so a net over 500 um got 64% of its slow capacitance at global
route. Repair there saw ``nand2_1`` and ``nor2_1`` cells driving 150 to 590
fF as good enough, and each lost 0.5 to 1.4 ns once extracted. Applied one
at a time to R21's global route, the extraction's capacitance costs 0.67 ns
of WNS, the missing slow scale 0.37 ns, and the lower resistance gives 0.09
ns back, which accounts for the 0.83 ns.

The flow now sets the extraction's values for Metal2 to Metal5 and for the
placement estimate at each corner, scaled as sign-off's extraction is
(``read_constraints`` in ``flow/common.tcl``). On R21's global route this
brings the 20 paths within 0.19 ns of their extracted slack on average
(1.63 ns before). Short nets come out heavier than extracted, because the
global route rounds them up to whole gcells, which errs on the safe side for
repair. Two repair faults showed on the corrected estimate and are fixed
there too. Setup repair at global route left a run of over 40 ``buf_1``
rebuffer cells on one path, so runs are removed after it as after the tree's
repair. A ``nor2_1`` into a clock gate's enable kept a 1.96 ns edge, which
the kit's 2.5 ns limit allows, so the flow repairs every edge to 1.5 ns.
Sign-off keeps the kit's limit.

The per-connection DataACK enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DATA_ACK_EN`` (``0x028``) holds one bit for each connection. A PDU that ends
a sequence carries A when ``CTRL[1]`` or its connection's bit is set, so
firmware that writes only ``CTRL[1]`` sees release 1.2. Both are sampled at
the header load with the other registers, which removes 1.2's read at word
0. The A flag is one more register beside ``final_flag`` in ``u_hdr``, and
``DATA_ACK_EN`` ten flops in the register file. A replay sends the stored
BHS, so it repeats the A of the PDU as built, and the header digest covers
the byte as sent.

Spares and revision cells of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups and revision cells are placed by the same rule as in 1.1,
around the new floorplan: 40 groups of 25 cells (12,919 um2, 1.84% of the
standard cells), six at the channel mouths and the rest on the units'
grids, and the 16 revision pairs in the south band beside the register file
(run T1). The revision reads ``0x0200``. The worked late change for 2.0 is
the revision bump to ``0x0201`` on a copy of the routed database
(``eco/revision_0201``), which must pass the base-layer XOR, the spare
check, the equivalence check against the patched RTL and the gate-level
``ID`` read.

Release 2.1
-----------

Release 2.1 is new base layers in the same outline, with one mend to the
record writes, and reads ``0x52440201``.

A slot becomes startable for a replay when the record write tagged as the
end of its header record leaves the write queue. That is the header
digest, or BHS word 5 when the PDU has no header digest. In 2.0 the tag on
word 5 took ``HD_EN`` from the header builder, which holds the fields of
the PDU whose header was built last. The next header can be built while
BHS words 4 and 5 still wait for the output, because the segmenter only
needs the live path to take the words, and the TCP engine may hold
``tcp_tready`` low meanwhile. With ``HD_EN`` 0 for the first PDU and 1 for
the next, word 5 went in untagged, so the slot stayed not startable until
its PDU ended. A replay of it then waited at the head of the queue, live
chunks were held behind it, the PDU never ended and the block stopped
sending. With the settings the other way round, the slot became startable
before its header digest was written.

In 2.1 the retransmit controller samples ``HD_EN`` with BHS word 0, beside
the task index, host offset and length that it already sampled there for
the fetch word, and tags word 5 from that copy. The header builder now also
loads the task index and the DIF flag at the header load, so every field of
record words 7 and 24 comes from one load per PDU. Those words are written
at the tap of BHS word 0, and the live path between the segmenter and the
tap is three registers deep, while the next header is built only after the
segmenter has sent every BHS word of the current one. An assertion in the
top level (``pdu_fields_held``) checks in every bench run that no header is
loaded while a BHS word 0 is in that path. The mend adds 10 flops and
34 cells to the synthesized netlist.

The worked late change of 2.0 (``eco/revision_0201``) raised the revision
to ``0x0201`` on metal. Release 2.1 sets that value in the RTL, so the
change list no longer applies to its layout and ``make signoff`` no longer
runs it. Both cells of every revision bit stay in the layout, so a later
metal-only fix can still raise the revision.
