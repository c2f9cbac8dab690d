# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 31,000 logic cells (49,000 with scan, ties, spares and repair).

![Routed design, release 2.1, run R24](runs/route-16.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). Integration notes,
with the hand-off views and the rebank record, are in `doc/integration.rst`.
The review table is `doc/design_review.rst`, and the protocol models are
described in `doc/models.rst`. Run records are in `runs/`.

## Status

`rtl/` and the flow hold release 2.1, **signed off** by its record run
R24: `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
716647c into an empty build folder gave SIGNOFF PASS on every check of the
sign-off command, and every check of the project's own passed
(`runs/closure-16.rst`). `runs/signoff.csv` holds R24's figures.
Run R25, the same command from a clean clone of d8bdd40 with an empty HOME
on a machine without an X server, gave SIGNOFF PASS with every figure and
picture the same as R24's, and R26 repeated it at b71e024 on a second such
machine (`runs/closure-17.rst`).
The release run, `signoff run --release` on R24's database from commit
2cefc46, gave SIGNOFF PASS too with the new bench run in it, so release 2.1
is tagged `v2.1` at 2cefc46. Later commits add run records, pictures and
documents and draw the congestion picture without an X server, and change
no design file. Releases 2.0 (tag
`v2.0`, run R23) and 1.2 (tag `v1.2`, run R21) still build from their own
commits.

Release 2.1 is new base layers in the same outline, with one mend and
nothing else at the ports or registers:

- A slot's header record now ends where its own PDU's header digest
  setting says. In 2.0, BHS word 5 took `HD_EN` from the next PDU's header
  when that header was built while word 5 still waited for the output, so
  with a TCP engine holding `tcp_tready` low and connections with different
  `HD_EN`, a replay of a partly sent PDU could wait for ever with every live
  chunk held behind it, and the block stopped sending (review row F8, bench
  `header_record_wait`). The retransmit controller samples `HD_EN` with BHS
  word 0, and the header builder loads the task index and DIF flag with its
  other fields, so every field of a record belongs to its own PDU.
- `ID` reads `0x52440201`.
- The worked late change of 2.0 (`eco/revision_0201`, the revision bump to
  `0x0201` on metal) no longer applies, since 2.1 has that value in its
  RTL. Its change list, patch and sign-off configuration stay in the tree,
  outside the build and CI, and `make late-change` runs them on release
  2.0's database at commit 2287b0c.

Release 2.0, on which 2.1 is built, was new base layers in the same
outline. It changed:

- `DATA_ACK_EN` (`0x028`), one DataACK enable for each connection. A PDU
  that ends a sequence carries A when `CTRL[1]` or its connection's bit is
  set, both sampled at the header load with the other header registers, so
  firmware that writes only `CTRL[1]` gets release 1.2's flags
  (`doc/interface.rst`, firmware rule in `doc/integration.rst`).
- `ID` read `0x52440200`.
- The task context read path is closed at its cause. The high context word
  faces south out of the shared channel, and every read-data register takes
  `A_DOUT` straight into D under a clock gate instead of a hold mux, so it
  stands at its pin with one net per bit leaving the channel (plan, section
  "Release 2.0").
- The flow's wire estimate takes the extraction's per-layer RC at each
  corner. The platform's figures gave Metal5 less than half its
  capacitance, which hid up to 1.4 ns per path until detailed route.
- The late-change path was kept: the revision bump to `0x0201` ran as a
  functional ECO on a copy of the 2.0 database, with the base-layer XOR, the
  spare check, equivalence against the patched RTL, the `ID` read and its
  own sign-off (`eco/revision_0201`).
- A replay in the request register, or able to start from the queue, holds
  the output until its header chunk starts, so no live chunk slips in ahead
  of it. A replay ends at the edge at which its last word is transferred,
  and the queued replay behind it, `REPLAY_COUNT` and `PDU_COUNT` follow
  that edge. A chunk starts only on an empty output register, so
  `tcp_tvalid` is low for a cycle after every `tcp_tlast`.
- A `CONN_CFG` write restarts the connection's marker count at the first
  byte of its next PDU, so a replay repeats the live markers.
- A PDU with A carries the Target Transfer Tag `{0, ITT[22:0], task
  index}`, which the initiator returns in its DataACK SNACK.
- A descriptor whose task index a slot still holds waits in the queue, and
  no burst starts meanwhile, so every fetch request names one task's data.
  The throughput figure needs firmware to take indexes whose earlier tasks
  are acknowledged (`doc/integration.rst`).
- A memory test access needs `mbist_en` at the edge before its own, after a
  low phase of any length.

The trial runs are recorded in `runs/closure-13.rst`, run R22 in
`runs/closure-14.rst`, the layout of 2.0's repaired RTL (trial T6 and run
R23) in `runs/closure-15.rst`, and release 2.1 (run R24) in
`runs/closure-16.rst`, and R25 and R26 in `runs/closure-17.rst`. The table gives
R24's figures, which R25 and R26 repeated, from the sign-off command unless it says
otherwise.

| Target | Release 2.1 | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | setup WNS +0.098 ns, TNS 0 (`cmd_valid` to the descriptor queue); -0.362 ns at `6_final` (replay address to banks 0 and 3) and -0.165 ns at `5_groute`, flow's timing, repaired by the timing ECO | R24 |
| Hold at slow and fast, 50 ps uncertainty | +0.161 ns at slow, +0.036 ns at fast; shift mode +0.175 and +0.042 ns | R24 |
| Task context read path | met at `6_final` with nothing between `A_DOUT` and its register: +1.998 ns (low word) and +2.345 ns (high word), flow's extraction (R21: -1.687 ns) | R24 |
| Timing ECO a trim | 97 cells and 202 nets in one round, for four setup misses of at most 0.362 ns, edges, fanout, 7 hold buffers and 5 antenna nets (R23: 105 + 6 cells, 204 + 12 nets; R21: 874 + 17 cells, 1,515 + 31 nets) | R24 |
| Late change on metal alone | not run on 2.1; 2.0's revision bump to `0x0201` on a copy of R23's database touched 1 net with base layers identical, and its checks and own sign-off passed; 2.1 keeps both cells of every revision bit and the 40 spare groups (spare check passes) | R23, R24 |
| Fabric clock 50 MHz, asynchronous | met; crossings pass (one handshake, 5 synchronized and 1,904 qualified crossings) | R24 |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | 8 chains, 7,202 flops, shift correctly in a gate-level simulation of the released netlist; the read-data registers hang on clock gates whose test enable is `scan_en` | R24, CI |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | R24, CI |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | held by the SDC; port register skew 0.238 ns at slow on `clk_core` (limit 0.5) and 0.014 ns on `clk_fab` | R24 |
| 3:2 outline from 52% utilization | unchanged, 1,968 x 1,312 um, set from 51.7% at RTL freeze; 57.8% after placement, 62.2% after routing | R24, CI, floorplan check |
| Monitor keep-out, a tenth of the outline at 40% of the width | 508.1 um square at (787.2, 656.0) um; no row, cell or Metal1 to Metal3 shape inside | R24, floorplan check |
| Global route | no overflow; router's map in `runs/congestion-16.png` | R24 |
| Static IR drop within 3% per rail | 0.143% on VSS, 0.201% on VDD | R24 |
| DRC and LVS with the kit's decks | clean, 0 antenna nets | R24 |
| No 512x64 instance | none in the synthesized and released netlists, the DEF or the GDS | R24, CI |
| One 8 KB PDU every 1,060 cycles | 1,055 cycles, with a new task index for each task | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, with markers at BHS byte 0 and 4, and after a live chunk ends with the next one ready | bench `replay_latency`, `replay_after_chunk` |
| Replay of a partly sent PDU whose last BHS words waited while the next header was built | starts 2 edges after the chunk ahead ends, as a partial replay, and the PDU's last chunk follows, with the two PDUs' HD_EN either way round | bench `header_record_wait` |
| BHS byte 1, the Target Transfer Tag and the header digest | checked on every PDU and replay against the model, with `CTRL[1]` and `DATA_ACK_EN` set, cleared and changed in mid-task, HD_EN on and off and markers in the BHS | bench `data_ack`, `data_ack_conn`, `data_ack_ttt` |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | R24 |
| Mutants | 27 of 30 caught (bar 85%), 20 of 20 in control; survivors under open items | R24 |
| Power | 56.31 mW on the `workload` run at typical (R23: 56.33 mW) | R24 |

## Releases

Each release is one commit, which builds from a clean checkout. A clone
carries no tags, so `scripts/tag_releases.sh` makes an annotated tag for
each row of this table, and fails on a commit that the clone lacks or a tag
that stands elsewhere.

| Release | Commit | Sign-off run | `ID` |
|---|---|---|---|
| `v1.0` | `080f2fd` | R16 | `0x52440100` |
| `v1.1` | `cdca221` | R18, R19 | `0x52440101` |
| `v1.2` | `7e1653c` | R21 | `0x52440102` |
| `v2.0` | `dd05d11` | R23 | `0x52440200` |
| `v2.1` | `2cefc46` | R24 | `0x52440201` |

Release 2.1's release run is recorded in `runs/closure-16.rst`, and release
2.0's in `runs/closure-15.rst`. Release 1.2 builds
from its own commit: there `make signoff` rebuilds release 1.1's base layers
with `make base` (1.2's RTL with `eco/data_ack/source.patch` taken back out,
checked against 1.1's RTL checksums) and applies the change list
`eco/data_ack/changes.txt` to them. Release 2.0 builds straight from `rtl/`,
and neither file is in its tree. Release 1.1's RTL, constraints and flow up
to the routed database are those of runs R18 (commit 36ee92e) and R19
(commit cefe1ae), and release 1.0's those of run R16 (commit e6ae1a9),
whose release run is recorded in `runs/closure-8.rst`.

At the commits of `v2.0` and `v2.1`, `make signoff` draws the congestion
picture under `xvfb-run`, so rebuilding those releases needs Debian's
`xvfb` (at `v2.1` the run stops before the flow without it). Later commits
draw it without an X server.

## Hand-off

`make views` builds the views from the released database (`build/flow/7_eco.odb`) into `build/views`,
and `make signoff` builds them too. `doc/integration.rst` tells the chip
team how to use them.

| View | File |
|---|---|
| GDS, streamed from the final database | `ragwort_dis.gds` |
| LEF abstract, supply pins on TopMetal1 | `ragwort_dis.lef` |
| Netlist | `ragwort_dis.v` |
| Liberty timing model, per corner | `ragwort_dis_slow_1p08V_125C.lib`, `_typ_1p20V_25C`, `_fast_1p32V_m40C` |
| SPEF, per corner | `ragwort_dis_slow_1p08V_125C.spef` and the same two others |
| SDC that stands alone, per corner | `ragwort_dis_slow_1p08V_125C.sdc` and the same two others |
| Memory list, without the 512x64 | `scripts/memory_list.tcl`, checked by `scripts/check_no_512x64.py` |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` also needs rumur (Debian package `rumur`). The
congestion picture of `make signoff` runs OpenROAD's GUI on Qt's offscreen
platform, because OpenROAD fills its congestion map only with its GUI, so
no X server is needed.

## Test

    make test

This runs `signoff run signoff/ragwort_dis.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) runs it beside synthesis, floorplan and placement,
`signoff run --early` on the placed database, the project's floorplan,
memory-list and four-state checks and the scan shift simulation, each also
shown failing on a bad case. The two halves share no files, and together
they took 30.8 minutes on a clean clone of commit 2cefc46 with an empty
HOME, while the release run of 2.1 shared the machine.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants through `signoff` |
| `make bench` | the 24 bench runs in Verilator, outside `signoff`, with the loads of the record write queue's last place; `RAGWORT_TB_QUICK=1 tb/run.sh NAME...` builds unoptimized C++ in about 5 minutes instead of 23 for short runs |
| `make model` | the Murphi models of the retransmit protocol and pipeline |
| `make synth floorplan place dplace groute` | the flow, stage by stage, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan, 512x64, spare, feed point and four-state checks, and their bad cases |
| `make check-power-sources` | the IR-drop feed points of `signoff/ragwort_dis.power.toml` against the floorplan's TopMetal1 stripes |
| `make check-spares` | every spare group and the revision cells of the placed database against their places |
| `make check-base-layers RELEASE_GDS=... CHANGED_GDS=...` | fails on any difference below the metal between two GDS files and lists the metal and via layers that changed; `check-base-layers-cases` shows it failing |
| `make scan-sim check-scan-cases` | the scan shift simulation of the placed netlist, and its bad case |
| `make revision-sim check-revision-cases EXPECTED=52440201` | reads `ID` from a gate netlist after reset (`NETLIST`, default the released one) in Icarus, and fails when asked for another value |
| `make cts groute route eco gds` | the clock tree, global route with repair, detailed route, the timing ECO on the routed database, and the GDS, in `build/flow` |
| `make place-image congestion-image route-image` | the placement picture, the router's congestion map of the repaired global route, and the routed picture |
| `make views` | the hand-off views (LEF, netlist, GDS, and Liberty, SPEF and SDC per corner) into `build/views`, each with its check |
| `make signoff` | the flow to GDS, the full `signoff run` on the release, the views, the floorplan, 512x64, spare, `ID`, scan shift and four-state checks on it, the pictures, and the bad cases of the base-layer and `ID` checks |
| `make power-sources` | rewrites the IR-drop feed points of `signoff/ragwort_dis.power.toml` from the floorplan |

## Open items

- R24 closes setup only with the timing ECO: four endpoints missed by up
  to 0.362 ns at `6_final`, all on the E0 to E1 replay address from
  `u_rtx.queue_slot[2]` to banks 0 and 3, through single-drive cells with
  edges of 0.6 to 0.9 ns (R23: three endpoints, at most 0.055 ns). R22 met
  every endpoint before its ECO.
- The high context word's pins east of the keep-out face a seven-row strip,
  78% full at placement in T1 (review row B5). No cell is kept out of it
  yet, and routing there is judged only by the clean detailed routes of
  T2, T4, R22, R23 and R24.
- DataACK is sampled at the header load in 2.0, where 1.2 read `CTRL[1]`
  when BHS word 0 was built, so a `CTRL[1]` write made while a PDU waits
  for its slot reaches that PDU in 1.2 and the next one in 2.0 (row B3).
  A descriptor's connection must be below 10; other values give undefined
  headers (row B4).
- The timing ECO picks weak drivers against the kit's 2.5 ns edge, while
  the flow before it repairs to 1.5 ns (row B8).
- In sign-off the short tests follow a longer run in the same simulation
  (`+then=`), because the command takes at most twelve runs: eight follow
  `replay_latency`, `mbist_gap` follows `mbist`, and the DataACK tests follow
  `registers`. For a PDU whose header is loaded while a DataACK or
  `EXP_CMDSN` write crosses the clock domains, the bench accepts either
  value, but byte 1, ExpCmdSN and MaxCmdSN must come from one register
  state. The bench writes `CONN_CFG` in mid-task only with the same
  segmentation and digest settings (`marker_conn_write`).
- No bench run loads the record write queue's last place with a full-width
  write any more. Replays now hold the output and yield their first read to
  a live header's writes, so `slots_full`'s sweep no longer fills the queue,
  and three retuned sweeps did not either. The `mbist` run reaches the last
  place with the header digest, one lane wide. A full-width write there may
  be out of reach with this RTL; that is not proven.
- A reused task index holds every burst until the earlier task's PDUs are
  released (review row G1). The throughput figure needs firmware to take
  indexes whose earlier tasks are acknowledged; a reviewer's run with two
  indexes in turn and releases 3,000 cycles late gave a PDU interval of
  3,009 cycles. That run is not in the bench.
- The bench predicts the later start of a replay whose first read yields to
  a record write only for a tuple or data digest in the last word of a live
  chunk, at E0+2. In the specification's other cases (another record word
  whose first byte goes at E0+2, or the header digest's at E0+3, in a chunk
  that ends by E0+3, and a live PDU's first BHS word entering the output
  path at E0) the replay also starts an edge later, so the bench would
  misjudge a release or repeat of that slot at the next edge. The bench runs
  pass, and none of them is known to make that meeting.
- The second case of `header_record_wait` (a PDU with a header digest
  whose BHS word 5 waits while the next header, without one, is built, and
  an old digest left in the slot) passes on 2.0's RTL as well. There the
  slot became startable one edge before its digest was written, but a
  replay reads the digest word only after the live header chunk that
  carries it has ended, by which time the digest is written. The case stays
  as a check of the digest's order.
- The bench's C++ model takes about 23 minutes to compile with `tb/run.sh`'s
  default flags; `RAGWORT_TB_QUICK=1` takes about 5.
- The timing models carry no OCV, because `write_timing_model` ignores the
  session's derate; `doc/integration.rst` gives the derate the chip applies.
- `signoff` does not check metal density; the block is delivered without
  metal fill (see `doc/integration.rst`).
- Mutants 25 (bit 0 of `u_rtx.record_entry[250]`, a lane enable of the
  record write queue's last place, stuck at 1), 27 (`pend_pdu_end` never
  reset) and 29 (the tuple read wait dropped from `record_wait`) survive,
  and mutant 28 is set aside by the command (27 of 30 caught, bar 85%, in
  R23 and R24). Mutant 25 needs a one-lane write in the queue's last place whose
  other lane is not written, which no run reaches since the replays hold
  the output (see the record write queue item above).
  `pend_pdu_end` is read only while `tuple_due` is set, and the edge that
  sets `tuple_due` also loads it, so its reset value is never used; a
  replay's first tuple read comes at least eleven cycles after the write
  queue is sampled, behind three header reads that are each at least three
  cycles apart, so every write ahead of it (four at most) has reached its
  bank and the wait never acts. Two mutants fell on the repairs' lines, the
  descriptor queue's port hold term and the host port's hold, and both were
  caught.
- The RTL assertions run in `make bench` and in the sign-off command's
  bench, because Verilator 5.046 enables them by default and neither passes
  `--no-assert`.
- The router still moves neighbours of the nets that an ECO round routes
  again; they are counted in each round's log and listed by the functional
  ECO.
- The congestion picture needs OpenROAD's GUI (on Qt's offscreen
  platform), since the router's map is not filled in a batch session.
