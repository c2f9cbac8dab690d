Design review
=============

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it to break it. Every finding below was
fixed in the plan or in the specification, and each names the bench run or
flow run that covers it. Bench runs are the ``+test=`` names of the top-level
testbench. Rows R come from the review of the plan, S from cases met while
the specification was written or in gate-level runs, M from the protocol models, P from a
second review of the partial replay change, by one reader who had only the
requirements, the plan and the interface specification, and Q from a review
of the output skid entry (row S8) by one reader who had those and the
change. Rows V come from a review of the spare cell and metal-only change
plan by one reader who had the requirements, the plan and the interface
specification, and worked a fix beside bank 3, a fix on a data digest path
west of the keep-out, a fix that needs a flop and a revision bump through
it. Rows D come from a review of the release 1.2 change list by one reader
who had the requirements, the plan, the interface specification, the change
list and release 1.1's routed database, and worked the header bit, the
read-back, the flop's write, clock, reset and scan, the timing estimates and
the list's connections through it. Rows B come from a review of the release
2.0 plan by one reader who had the requirements, the plan, the interface
specification, the RTL and the flow scripts, and worked the gated read
registers, the new floorplan, the budgets, the wire estimate, the DataACK
enable and the late-change path through it. Rows F are faults of release
2.0's RTL found after its layouts, each with the bench run that failed
on it, and rows G come from a review of their repairs by one reader who had
the requirements, the plan, the interface specification and the change.
Where no run covers a row yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All 32 slots unacknowledged, a live burst stalled mid-PDU for a slot,
       and the replay payload queued behind it on the same host stream: no
       slot is ever released.
     - critical
     - Replay payload on its own stream (``host_replay_*``); the stored BHS and
       header digest go out as a chunk of their own.
     - bench ``slots_full``; slot-full case in the slot protocol model
   * - R2
     - The first replayed word needs the connection and marker position from
       record word 7, in the same bank as word 0, which put word 0 out at E6.
     - critical
     - Word 7 is read first, straight from the request register at E0, word 0
       at E1.
     - bench ``replay_latency`` (5 cycles, markers at BHS byte 0 and 4);
       E0 to E1 path in signed-off timing, run R4 (worst
       ``request_slot`` to ``u_bank3`` ``A_ADDR[4]``, +0.043 ns at slow)
   * - R3
     - After a core reset alone a late release of an old PDU frees a reused
       slot, and a replay sends another PDU's bytes.
     - critical
     - ENABLE resets to 0; every port stays not ready until firmware has
       cleared the TCP engine's slot references and set ENABLE.
     - bench ``core_reset``
   * - R4
     - A live PDU and a replay of the same connection, both suspended, share
       one connection-table entry.
     - major
     - One replay context in ``u_rtx``, never written into the connection
       table; ``tcp_tuser`` carries slot and replay flag on every word.
     - bench ``suspend``
   * - R5
     - One domain's reset flips or loses the register handshake's toggle,
       giving a phantom access or a false completion.
     - major
     - Each half treats the other as absent during its reset, reloads its
       record of the toggle then, and sees the toggle one stage after the
       reset; accesses during or across a core reset end with ERROR.
     - bench ``core_reset`` and ``fabric_reset``
   * - R6
     - Memory test entry or exit uses a macro in the cycle next to an
       ``A_BIST_EN`` change, and stale slots survive the test.
     - major
     - The first stage of ``mbist_en`` forces functional enables low,
       ``A_BIST_MEN`` is held low a cycle either side, and the end of a test
       clears slots and task state.
     - bench ``mbist``, with the datasheet rule asserted at every macro
   * - R7
     - Chunks cut at the MSS cost three cycles per PDU and the throughput
       target.
     - major
     - No MSS cut in the block; the workload is stated.
     - bench ``workload`` (``pdu_interval_cycles`` at most 1,060)
   * - R8
     - Followpin rails and their vias run through the monitor keep-out.
     - major
     - Rows are cut inside the keep-out before the grid is built.
     - floorplan check in CI (no row, cell, rail or Metal1 to Metal3 shape
       inside), and on the routed database of run R4, where it also reads
       every routed wire and via
   * - R9
     - The task context channel's 80 um west mouth has room for about 200 of
       its 409 nets.
     - major
     - Mouths sized from net counts; the pair's memory test bus comes in by
       the east mouth.
     - global-route congestion map of the trial placement (run P5) and
       again at RTL freeze (run R4): no overflow, Metal2 45%, Metal3 55%
   * - R10
     - The hold-fix budget counted only the functional data inputs of the
       macros.
     - major
     - 1,776 hold-critical inputs, about 1,800 delay cells reserved.
     - hold at slow and fast in sign-off: met at every corner in both modes
       in run R4 (worst +0.020 ns)
   * - R11
     - A waiting replay parks in the request register and blocks releases.
     - major
     - A replay queue with one place per slot, merging repeats, so
       ``rtx_ready`` stays high.
     - bench ``rtx_stress``; queue in both protocol models
   * - R12
     - The trial outline read as the core gives 49%, not 52%.
     - minor
     - Die and core are given separately.
     - outline derivation in the plan
   * - S1
     - A replay of a partly sent PDU (its record still being written) is
       dropped, and the TCP engine waits for bytes that never come.
     - major
     - A replay of a written slot whose header chunk has started is queued,
       and when its record is still incomplete it sends exactly what the TCP
       engine had received live (header chunk, payload to the live send
       offset with its tuples, the data digest only if sent), fetching that
       length from the host. The slot is freed only when the replay has ended
       and the record is complete.
     - bench ``suspend`` (its partial replay cases); ``rtx_stress`` (partial replays at random
       points)
   * - S2
     - The host cannot know which replay runs, so a dropped or merged replay
       leaves payload at the head of the replay stream and stops every later
       replay.
     - critical
     - A registered fetch request on ``host_replay_req`` is issued once for each
       replay whose slot check passed; the host sends payload only for these.
     - bench ``rtx_stress``; slot protocol model
   * - S3
     - The TCP engine cannot tell a replay's payload chunk from the live
       continuation of the same connection.
     - major
     - ``tcp_tuser`` carries the slot and the replay flag on every word.
     - bench ``suspend``
   * - S4
     - With dif, a PDU of ``MRDSL`` bytes of data exceeds ``MRDSL`` on the wire,
       or starts mid-sector and replays its tuples in the wrong place.
     - major
     - Every iSCSI length and offset counts tuples, and with dif every cut is
       rounded down to whole 520-byte sectors.
     - bench ``mixed`` (random ``MRDSL`` with dif) and ``workload`` (``MRDSL`` 8,320)
   * - S5
     - A fabric reset clears the request toggle, which can reach the core
       before the reset does and start a phantom access.
     - major
     - As R5: reload while the reset is seen, toggle one stage later than the
       reset, held fields without reset.
     - bench ``fabric_reset``
   * - S6
     - After a core reset the rest of an old host burst enters the restarted
       block.
     - major
     - The restart sequence resets the host DMA engine's streams and the
       descriptor source before ENABLE is set.
     - bench ``core_reset``
   * - S7
     - At power-up the slave's address-phase registers, which have no reset,
       hold a taken address phase. On a bus with this one slave its own wait
       state holds ``ahb_hready`` low, so the phase stays held through the
       whole fabric reset (``ahb_hreadyout`` low) and is served as a transfer
       of unknown address once the reset ends. Seen in every gate-level run
       that starts flops at 1 or at random (run R7).
     - major
     - A held address phase is dropped after one wait state in reset, since a
       real one is served by then, so a power-up value is gone from the second
       edge of a reset on. ``rst_fab_n`` must be low for at least three
       ``clk_fab`` edges.
     - gate-level runs from flops at 1 and at random (``signoff`` gatesim);
       bench ``fabric_reset`` (a write taken at the first edge after a release
       and cut by a new reset)
   * - S8
     - The TCP engine's ready, 3.4 ns into the cycle, went through the
       framer's advance to the slot table and to the per-connection send
       counts, 20 levels deep, and missed setup by 0.620 ns at slow (run R8,
       104 endpoints).
     - major
     - The output register gets one skid entry. The framer writes a word
       whenever the skid entry is empty, and a word written while the output
       is held waits there, so ``tcp_tready`` reaches only the output
       register and the skid entry. Order, replay latency and throughput are
       unchanged.
     - bench ``replay_latency`` (5 cycles), ``workload``
       (``pdu_interval_cycles``), ``mixed`` and ``rtx_stress`` with random
       ``tcp_tready``; RTL assertion (no word written while the skid entry
       is full); sign-off setup of the next run
   * - P1
     - A replay accepted while the PDU's live chunk is still in flight waits
       260 cycles for the chunk end, by which the last byte has gone out: the
       table called it partial (record incomplete at the start), another
       paragraph full (last byte sent before its first header word).
     - major
     - One rule everywhere: full exactly when the PDU's last byte went out
       before the replay's first header word, otherwise partial with its
       length fixed at that word, as the RTL decides.
     - bench ``suspend`` (partial replay cases); ``rtx_stress``
   * - P2
     - A release of a half-sent slot waits for its record, and a replay of
       that slot then queued would run and send after the release.
     - minor
     - A replay of a written, sent slot with a release pending is dropped and
       reported, as for a replaying slot.
     - bench ``rtx_stress``
   * - P3
     - A slot replaying with a repeat queued, whose record completes, took
       the queued row's free-at-once on a release while the first replay
       still read it.
     - minor
     - The replaying row decides when the slot is freed; the release removes
       the queued repeat.
     - slot protocol model (ownership invariant); bench ``rtx_stress``
   * - P4
     - The header record that a partial replay waits for was not defined, and
       words 7 and 24, read first, could be stale.
     - minor
     - The header record is defined as words 7 and 24 (from BHS words 0 and
       1), BHS words 2 to 5 and the header digest, written in that order
       through the in-order write queue; the start waits for the last.
     - replay pipeline model (landing check); RTL assertion
   * - P5
     - In the throughput workload the 45th PDU holds two marker words, so
       the 12-cycle PDU-to-PDU budget is 11 there.
     - major
     - The specification counts the marker words; the workload run sends
       48 PDUs so that it includes one with two markers.
     - bench ``workload`` (``pdu_interval_cycles``)
   * - P6
     - A memory test during a replay that waits for payload clears the slots,
       the payload then arrives as stray, and the TCP engine waits for ever.
     - minor
     - After a memory test firmware resets the host streams and clears the
       TCP engine's slot references before ENABLE, as after a core reset.
     - specification only; no bench case
   * - Q1
     - The framer started the next chunk as soon as the skid entry was
       empty. With the last word of a live chunk held by ``tcp_tready``, the
       next live chunk's first word went into the skid entry, and a replay
       accepted a few cycles later, before that last word left, waited for
       the whole next chunk.
     - major
     - A chunk starts only on an empty output register (and skid entry).
       The replay header chunk starts where its first word enters the output
       register, as before the skid entry.
     - bench ``arbitration`` (replay accepted while a chunk's last word is
       held)
   * - Q2
     - With ENABLE cleared and a word in the skid entry, that word moved to
       the output register once the held word was taken, so a new
       ``tcp_tvalid`` followed the clear, and a replay header in the skid
       entry raised its fetch request while disabled.
     - minor
     - The skid entry moves to the output register only while the block is
       enabled.
     - bench ``arbitration`` (ENABLE cleared with both output places full)
   * - M1
     - A release of a written slot frees it at the PDU's last byte while its
       last record write is still queued, so the old write marks the next
       PDU in that slot complete.
     - major
     - A written slot is freed only when its record is complete.
     - replay pipeline model (switch ``FREE_AT_LAST_BYTE``); bench
       ``rtx_stress`` releases written slots
   * - M2
     - A release meets the landing of the slot's last record write, or the
       end of its replay, and leaves a pending bit on a slot that nothing
       frees.
     - major
     - A release applies to the slot as it stands after the edge.
     - replay pipeline model (``LANDING_MISSES_RELEASE``,
       ``END_MISSES_RELEASE``)
   * - M3
     - A release is accepted as the slot's queued replay starts, and the
       engine replays a free slot.
     - major
     - The release wins, the queued replay is removed and nothing is sent.
     - replay pipeline model; the RTL holds a pop back in a cycle with a
       removal
   * - M4
     - A TCP engine repeating replays of free slots in one bank takes that
       bank with every first read, and a record write waits for ever.
     - major
     - The first read yields to a record write waiting for its bank; the
       replay then starts from the queue, with latency 6.
     - replay pipeline model (``FIRST_READ_ALWAYS_WINS``); not yet a bench
       case
   * - M5
     - A repeated release frees the slot's next PDU.
     - major
     - None in the block, which cannot tell it from a correct release; the
       specification binds the TCP engine to one release per PDU.
     - slot protocol model (``STALE_RELEASES``)
   * - V1
     - A fix at a read-data register in the middle of bank 3's channel:
       spares are kept out of channels and mouth corridors, so the nearest
       group is about 452 um away, and the 904 um detour costs over 1 ns on
       a read path with 2.5 ns left for wire and setup.
     - major
     - The plan states that the grid bound does not hold in channels and pin
       bands, gives the channel figure, and has such fixes made on the shared
       signal in front of the mouth.
     - spare check on the routed databases of R18 and R19 (no group in a channel, a
       group at each mouth); no channel fix has been made
   * - V2
     - The detour table used the rising-edge drive of a ``nand2_1`` (4.3
       kohm, 6.8 on the falling edge) and left out the cell's own delay and
       the wire term, which gave 155 ps where a stage takes 0.50 ns.
     - major
     - The table is recomputed from the slow Liberty's tables on the slower
       edge, wire term included, with the 904 um channel case.
     - the release 1.2 change list (run R21): the plan's estimates from the
       slow tables against the new paths' slacks on the ECO's database,
       for example 2.67 ns estimated and 2.722 ns timed on ``_24481_``
   * - V3
     - The plan's 0.15 ns for a fix through the group's ``buf_8`` left out
       the original driver's outward leg and the spare gate, about 0.5 ns in
       the west and 0.65 ns in the centre-east, and a fix between the bank
       mux select register and the mux would break stage E4.
     - major
     - The plan gives 0.5 to 0.65 ns, puts select fixes in front of the
       register, and has every fix timed at slow and fast on the ECO's
       database before it is committed.
     - run R21: the functional ECO script times every touched net's paths
       at slow and fast (``new_paths.txt``) before sign-off, which passed
   * - V4
     - A fix that needs a flop: the plan gave no way to clock the spare flop,
       and a tap on a leaf moves that leaf's sinks 20 to 30 ps, near the
       50 ps hold uncertainty, with no delay cell in the group for hold.
     - major
     - A flop fix procedure in the plan (tap within 50 um of the leaf's
       driver, hold timed at fast), and a ``dlygate4sd3_1`` in every group.
     - spare check (delay cell in every group); the DATA_ACK flop in run
       R21, tapped 13 um from its leaf's ``buf_8``, with the leaf's
       registers at +0.160 ns hold at fast and no delay cell needed
   * - V5
     - A spare flop used outside the scan chains leaves the block without
       full scan and its output unknown in capture.
     - major
     - The change list stitches the flop into the nearest chain on its
       clock, with ``SCE`` on ``scan_en``, and the scan shift simulation and
       shift-mode hold run again.
     - run R21: the DATA_ACK flop in ``chain_1`` (969 flops), the scan
       shift simulation of the ECO's netlist through all 6,892 flops, and
       shift-mode hold in sign-off
   * - V6
     - The spare flop's reset is tied low and the group has no constant 1,
       so a flop that needs no reset has no way to be released.
     - minor
     - The plan names the group's inverter on its tie as the constant 1, and
       the domain's synchronized reset net for a flop that needs a reset.
     - run R21: the DATA_ACK flop on the core's synchronized reset net,
       bench ``core_reset`` and ``registers`` on the ECO's netlist in
       sign-off's gate-level runs; the constant-1 case has not been used
   * - V7
     - The interface specification gave ``ID`` a reset value of
       ``0x52440100`` and no fields, so a testbench written from it fails on
       release 1.1 and after every revision bump.
     - major
     - ``ID`` is specified field by field, reads ``0x52440101`` in release
       1.1, and its minor field follows a metal-only bump.
     - bench ``registers``; gate-level read of ``ID`` on the bumped copy
   * - V8
     - A bump from ``0x0101`` to ``0x0102`` moves two nets (bits 0 and 1)
       between their pair's cells, which is metal-only, but without an RTL
       patch the equivalence check and the testbench would fail on the
       bumped layout, and "below Metal1" is no order that GDS layer numbers
       give.
     - minor
     - A bump comes with its change list and a patch of the wrapper's
       parameter, and the GDS check names every layer it compares and every
       metal or via layer that changed.
     - the revision bump on the databases of runs R18 and R19 (run E1):
       base-layer check, spare check, gate-level read of ``ID``, and the
       copy's own sign-off on R19
   * - D1
     - The plan had the change list proved against the RTL's synthesis, but
       the make targets of that proof had no rule, so ``make signoff`` would
       have counted them as passed.
     - major
     - The equivalence check of the ECO's netlist against the synthesized
       RTL is a project check with its rule, and its bad case (the change
       list without the ``CTRL[1]`` read-back term) must fail.
     - ``make eco-equiv check-eco-equiv-cases`` in run R20
   * - D2
     - The release 1.1 slacks quoted for the insertion points were timed
       with ideal clocks, 0.01 to 0.21 ns better than with the clock tree.
     - minor
     - The figures are timed again with propagated clocks, and the estimate
       for the BHS select path falls from 1.7 to 1.46 ns.
     - the new paths' slacks on the ECO's database (``new_paths.txt``) and
       sign-off, run R20
   * - D3
     - The plan said that ``hd_index`` rests at 0 during host data. It is 6
       or 7 then, and 0 only before the first header after a core reset or
       a memory test, while ``final_flag`` may still hold 1.
     - minor
     - The reason is corrected. The select term in the A bit covers that
       case.
     - the equivalence check in run R20; bench ``core_reset`` and ``mbist``
       at gate level in sign-off
   * - D4
     - The read-back term's connection to ``request_address[6]`` was
       redundant, because that bit already forces the bit's global NAND4
       high, and it took ``net20630`` to the fanout limit and 80 um more
       wire.
     - minor
     - The AOI's ``B1`` stays on its tie.
     - the equivalence check in run R20; bench ``registers`` and
       ``data_ack`` at gate level in sign-off
   * - D5
     - The detour table left out the reset net's 160 um extension and the
       ``scan_en`` branch's 45 um, and the flop's reset was not the net of
       the registers beside it, against the plan's own rule.
     - minor
     - Both extensions are listed, and the plan gives the reason for the
       reset net (the neighbours' net has eight loads).
     - sign-off's slew, capacitance and fanout checks, and recovery and
       removal timing, in run R20
   * - B1
     - Each macro channel now holds only its read gate, and the clock trunk
       balance left out registers below a gate, so no channel was balanced:
       in run T1 bank 3's read registers were clocked at 1.49 ns, bank 0's
       at 3.08 and the low context word's at 3.39 against a mean of 2.62.
       Bank 3's macro clock came 0.71 ns after its registers, the replay's
       E3 to E4 path had +0.67 ns where an ungated launch gives 1.38, and
       the plan's budgets had no E4 row.
     - major
     - A channel is balanced on its gated registers' mean, toward the latest
       region of free registers (``flow/clock.tcl``). The plan gives the E4
       path with the macro's budgets.
     - the tree of run T4 (channels at 2.61 to 2.63 ns, the mean 2.62);
       setup at ``5_groute`` and ``6_final`` and sign-off's port register
       skew in run T5
   * - B2
     - The late change had no sign-off of its own, so a short or spacing
       fault on the rerouted revision net would pass the base-layer, spare,
       equivalence and ``ID`` checks.
     - major
     - The copy has its own configuration with the release's limits and a
       ``[frozen]`` table (``signoff/ragwort_dis_revision_0201.toml``), run
       by ``make eco-signoff`` inside ``make signoff``.
     - ``make eco-signoff`` in run T5 (not reached in this run's time)
   * - B3
     - With every slot busy, a header is loaded before the PDU waits for its
       slot, so a ``CTRL[1]`` write during that wait reaches the next PDU in
       2.0 but this one in 1.2, which read DATA_ACK at word 0.
     - minor
     - Kept: 2.0 samples DataACK with ``EXP_CMDSN`` and ``MAX_CMDSN``, which
       removes 1.2's documented exception, and the specification now says
       that the header and its samples come before the slot wait. Firmware
       cannot time a write against a header load in either release.
     - bench ``data_ack_conn`` (sample point under a slot stall and under
       an output stall)
   * - B4
     - ``cfg_data_ack_en[tk_conn]`` reads an unknown value in RTL for
       connections 10 to 15, which the 4-bit field allows.
     - minor
     - No change to the RTL, which indexes ``EXP_CMDSN`` and ``MAX_CMDSN``
       the same way. The specification says that a descriptor's connection
       must be below 10 and that other values give undefined headers.
     - the descriptor table in the interface specification; no run
   * - B5
     - The high word's pins east of x = 533 um face a seven-row strip above
       the keep-out, not the segmenter's region. The strip was 78% full at
       placement in T1 (tie cells, descriptor queue and memory test flops
       besides the read registers), which leaves little room for repair.
     - minor
     - The plan states the strip and its fill. No cell is kept out of it
       yet. The risk showed in T4's timing ECO, which widened a read
       register there and moved it across the macro, so the ECO now gives
       read registers their size back.
     - no overflow at global route in T1 to T6 and R22 to R24, no routing
       violation after detailed route in T2, T4 to T6 and R22 to R24; T4's
       ECO (miss), T4e, and the ECOs of R22 to R24 (no miss)
   * - B6
     - The read strobe step of global placement held nothing once the hold
       muxes were gone, and a ``read_done`` landed 0.8 mm from its gate.
     - minor
     - The step now holds each read gate beside its registers. ``read_done``
       is left to the placer, because held beside the gate it took the
       channel's early clock and became a port register 0.9 ns early (T4).
       Its path to the gate has over 4 ns of slack.
     - the placement and tree of runs T5 and R22 to R24
   * - B7
     - Clock nets kept the platform's wire estimate, 0.145 fF/um without the
       corner scale, against 0.206 extracted at slow, and the macro clock's
       lead is set on that estimate.
     - minor
     - Clock nets take the fitted values per corner as signal nets do.
     - the macro leads in run T4's tree report; hold at sign-off in R22
       (+0.031 ns at fast), R23 (+0.032 ns) and R24 (+0.036 ns)
   * - B8
     - The timing ECO picks weak drivers against the kit's 2.5 ns edge,
       while the flow now repairs edges to 1.5 ns, so edges between the two
       go to plain resizing.
     - minor
     - No change. The ECO's weak-driver step exists for sign-off misses, and
       the kit's limit is sign-off's. Repair before detailed route now
       leaves no edge over 1.5 ns, so the ECO sees none between the two
       from the flow.
     - the ECO rounds' counts in run R24 (97 cells, 18 nets at the kit's
       limits in its one round), in run R23 (105 + 6 cells, 13 nets at the
       kit's limits in round 1, 2 in round 2) and in run R22 (66 + 7 cells, 11 nets at the
       kit's limits in round 1, 1 in round 2)
   * - B9
     - The spare detour table used the old wire model, the mouths' margin
       was given as tracks per um, and ``ID`` in the interface
       specification still read ``0x52440102``.
     - minor
     - The detour table is marked as release 1.2's with its model, the
       mouth margin is a ratio, and ``ID`` reads ``0x52440200``.
     - the plan and the interface specification; bench ``registers``
   * - F1
     - A replay accepted 1 to 3 edges after a live chunk ends, with the next
       live chunk ready, or a replay queued behind another with a live burst
       waiting: the live chunk goes first, and the replay's first word comes
       up to 1,035 cycles after E0.
     - major
     - A replay in the request register, or able to start from the queue,
       holds the output until its header chunk starts.
     - bench ``replay_after_chunk`` (fails on the earlier RTL)
   * - F2
     - A replay queued behind another counted as started when the framer
       took the last word of the replay ahead, up to two words before its
       transfer, so a release of it or a repeat met it running.
     - major
     - A replay ends at the transfer of its last word, and the queued
       replay, ``REPLAY_COUNT`` and ``PDU_COUNT`` follow that edge.
     - bench ``queued_replay_end`` (fails on the earlier RTL)
   * - F3
     - A ``CONN_CFG`` write inside a PDU restarted the live marker count at
       once, and a replay of that PDU placed markers where the live stream
       had none.
     - major
     - The restart waits for the first byte of the connection's next PDU.
     - bench ``marker_conn_write`` (fails on the earlier RTL)
   * - F4
     - A chunk whose first item only fills the held lane started at the edge
       at which the previous chunk's last word was taken, with no idle cycle.
     - minor
     - That item waits for an empty output register. The bench checks an
       idle cycle after every ``tcp_tlast`` in every run.
     - bench ``chunk_gap`` (fails on the earlier RTL)
   * - F5
     - A PDU with A carried Target Transfer Tag ``0xFFFFFFFF``, which the
       initiator cannot acknowledge with a DataACK SNACK.
     - major
     - The tag is bit 31 clear, ITT bits 22 to 0, and the task index.
     - bench ``data_ack_ttt``, ``data_ack``, ``data_ack_conn`` (fail on the
       earlier RTL)
   * - F6
     - A task index used again while a slot still held a PDU of the earlier
       task: the two fetch requests could not be told apart.
     - major
     - The descriptor queue keeps each slot's task index and holds a
       descriptor whose index is still in use, and the host port takes no
       burst's first word while a descriptor waits.
     - bench ``task_reuse`` (fails on the earlier RTL)
   * - F7
     - A memory test write at the edge after a single low cycle of
       ``mbist_en`` was performed.
     - minor
     - The macro group stage also takes ``mbist_en`` of the edge before.
     - bench ``mbist_gap`` (fails on the earlier RTL)
   * - F8
     - A PDU without a header digest sent its first host burst while the TCP
       engine held ``tcp_tready`` low, and the next PDU's header, with a
       digest, was built while BHS word 5 waited for the output. Word 5 was
       tagged with the next PDU's HD_EN, so the slot's header record never
       counted as written, a replay of it waited at the head of the queue
       with every live chunk held behind it, the PDU never ended, and the
       block stopped sending.
     - critical
     - Word 5 takes HD_EN as sampled with BHS word 0, the header builder
       loads the task index and DIF flag with its other fields, and an
       assertion holds that no header is loaded while a BHS word 0 is on
       its way to the tap (release 2.1).
     - bench ``header_record_wait`` (its first case fails on the earlier
       RTL; its second, with the settings the other way round and an old
       digest left in the slot, passes on both)
   * - G1
     - The 8 KB workload with each task index reused as soon as its previous
       task's data is in, and the TCP engine releasing 3,000 cycles after
       each last word: with two indexes in turn the PDU interval is 3,009
       cycles, because every burst waits behind the held descriptor.
     - major
     - The throughput figure now states that it needs indexes whose earlier
       tasks are acknowledged, and the integration notes tell firmware to
       take the 256 indexes in turn. A fetch request that names the task by
       more than its index would remove the hold but adds ports, so it was
       not taken.
     - bench ``workload`` with a new index per task; the reviewer's run with
       two indexes is not in the bench
   * - G2
     - A replay whose first read yields to a record write starts at E0+2, so
       a release at E0+1 removes it and a repeat merges, against the
       specification's start at E0+1.
     - minor
     - The specification gives the later start. The bench's start model
       follows it.
     - bench ``replay_start_meet``
   * - G3
     - A queued replay starts one edge late when a release of another queued
       slot is accepted as the replay ahead ends.
     - minor
     - The specification gives the later start.
     - bench ``replay_start_meet``
   * - G4
     - MK_EN and the marker restart are taken at the framer, up to several
       cycles after the header, while the specification put them with the
       header's registers.
     - minor
     - The specification lists them among the exceptions, at the first byte
       that reaches the framer.
     - the interface specification; no run
   * - G5
     - The bench's index check skipped a slot whose release met its replay
       from the replay's payload on, a few cycles before the slot is freed.
     - minor
     - The check follows the transfer of the replay's last word.
     - every bench run
