# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 30,000 logic cells (49,000 with scan, ties, spares and repair).

![Routed design, release 2.0, run R22](runs/route-14.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). Integration notes,
with the hand-off views and the rebank record, are in `doc/integration.rst`.
The review table is `doc/design_review.rst`, and the protocol models are
described in `doc/models.rst`. Run records are in `runs/`.

## Status

`rtl/` and the flow hold release 2.0, which is **not signed off yet**.
Its record run R22 (`make signoff SIGNOFF_FLAGS=--record` from a clean
clone of commit 046277d into an empty build folder) passed every check of
the sign-off command but the IR drop, and every check of the project's
own. The IR drop check stopped on two feed points of the configuration
that 2.0's power grid no longer has. They are corrected at commit
8df6227, and CI now compares the feed points with the floorplan. With
them, `make signoff` at commit 8a512f8 on a copy of R22's routed database
(run R22b) gave SIGNOFF PASS with every check, the IR drop 0.204% at most.
R22b reused R22's database, so it is not a record run: the record run must
be made again from an empty build folder at a commit that carries the
correction, and the release run after it. Release 1.2 (tag `v1.2`, run R21) is the latest
signed-off release, and it still builds from its own commit.

Release 2.0 is new base layers in the same outline. It changes:

- `DATA_ACK_EN` (`0x028`), one DataACK enable for each connection. A PDU
  that ends a sequence carries A when `CTRL[1]` or its connection's bit is
  set, both sampled at the header load with the other header registers, so
  firmware that writes only `CTRL[1]` gets release 1.2's flags
  (`doc/interface.rst`, firmware rule in `doc/integration.rst`).
- `ID` reads `0x52440200`.
- The task context read path is closed at its cause. The high context word
  faces south out of the shared channel, and every read-data register takes
  `A_DOUT` straight into D under a clock gate instead of a hold mux, so it
  stands at its pin with one net per bit leaving the channel (plan, section
  "Release 2.0").
- The flow's wire estimate takes the extraction's per-layer RC at each
  corner. The platform's figures gave Metal5 less than half its
  capacitance, which hid up to 1.4 ns per path until detailed route.
- The late-change path is kept: the revision bump to `0x0201` runs as a
  functional ECO on a copy of the 2.0 database, with the base-layer XOR, the
  spare check, equivalence against the patched RTL, the `ID` read and its
  own sign-off (`eco/revision_0201`).

The trial runs are recorded in `runs/closure-13.rst` and run R22 in
`runs/closure-14.rst`. The table gives R22's figures, from the sign-off
command unless it says otherwise.

| Target | Release 2.0 | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | setup WNS +0.105 ns, TNS 0 (`cfg_marker_int[9]` to a marker counter); +0.144 ns at `6_final` before the timing ECO and +0.006 ns at `5_groute`, flow's timing | R22 |
| Hold at slow and fast, 50 ps uncertainty | +0.126 ns at slow, +0.031 ns at fast; shift mode +0.172 and +0.048 ns | R22 |
| Task context read path | met at `6_final` with nothing between `A_DOUT` and its register: +1.904 ns (low word) and +2.237 ns (high word), flow's extraction (R21: -1.687 ns, repaired by the ECO) | R22 |
| Timing ECO a trim | 66 + 7 cells and 129 + 14 nets in two rounds, for edges, fanout, 3 hold buffers and 5 antenna nets; no setup repair (R21: 874 + 17 cells, 1,515 + 31 nets) | R22 |
| Late change on metal alone | revision bump to `0x0201` on a copy of R22's database: 1 net touched, base layers identical, spare check, equivalence with the patched RTL and `ID` read pass | R22 |
| Fabric clock 50 MHz, asynchronous | met; crossings pass (one handshake, 5 synchronized and 1,904 qualified crossings) | R22 |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | 8 chains, 6,903 flops, shift correctly in a gate-level simulation of the released netlist; the read-data registers hang on clock gates whose test enable is `scan_en` | R22, CI |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | R22, CI |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | held by the SDC; port register skew 0.303 ns at slow on `clk_core` (limit 0.5) and 0.010 ns on `clk_fab` | R22 |
| 3:2 outline from 52% utilization | unchanged, 1,968 x 1,312 um; 53.2% at the floorplan, 60.9% after routing | R22, floorplan check |
| Monitor keep-out, a tenth of the outline at 40% of the width | 508.1 um square at (787.2, 656.0) um; no row, cell or Metal1 to Metal3 shape inside | R22, floorplan check |
| Global route | no overflow; router's map in `runs/congestion-14.png` | R22 |
| Static IR drop within 3% per rail | 0.190% on VSS, 0.204% on VDD, with the corrected feed points; R22's own run stopped on two stale ones | R22's database, R22b |
| DRC and LVS with the kit's decks | clean, 0 antenna nets | R22 |
| No 512x64 instance | none in the synthesized and released netlists, the DEF or the GDS | R22, CI |
| One 8 KB PDU every 1,060 cycles | 1,055 cycles | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, with markers at BHS byte 0 and 4 | bench `replay_latency` |
| BHS byte 1 and the header digest | checked on every PDU and replay against the model, with `CTRL[1]` and `DATA_ACK_EN` set, cleared and changed in mid-task, HD_EN on and off and markers in the BHS | bench `data_ack`, `data_ack_conn` |
| Coverage 90% of lines and branches | 99.0% of lines, 98.5% of branches | R22 |
| Mutants | 28 of 30 caught (bar 85%), 20 of 20 in control; survivors under open items | R22 |
| Power | 54.32 mW on the `workload` run at typical (R21: 58.46 mW) | R22 |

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

Release 2.0 gets its row when its record run has passed. Release 1.2 builds
from its own commit: there `make signoff` rebuilds release 1.1's base layers
with `make base` (1.2's RTL with `eco/data_ack/source.patch` taken back out,
checked against 1.1's RTL checksums) and applies the change list
`eco/data_ack/changes.txt` to them. Release 2.0 builds straight from `rtl/`,
and neither file is in its tree. Release 1.1's RTL, constraints and flow up
to the routed database are those of runs R18 (commit 36ee92e) and R19
(commit cefe1ae), and release 1.0's those of run R16 (commit e6ae1a9),
whose release run is recorded in `runs/closure-8.rst`.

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
`$PDK_ROOT`. `make model` also needs rumur (Debian package `rumur`), and the
congestion picture of `make signoff` needs `xvfb-run` (Debian package
`xvfb`), because OpenROAD fills its congestion map only with its GUI.

## Test

    make test

This runs `signoff run signoff/ragwort_dis.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) runs it beside synthesis, floorplan and placement,
`signoff run --early` on the placed database, the project's floorplan,
memory-list and four-state checks and the scan shift simulation, each also
shown failing on a bad case. The two halves share no files, and together
they took 19.8 and 23.6 minutes on clean clones with an empty HOME, while
other runs shared the machine, against 31 to 46 minutes one after the
other.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants through `signoff` |
| `make bench` | the fifteen bench runs in Verilator, outside `signoff`, with the loads of the record write queue's last place |
| `make model` | the Murphi models of the retransmit protocol and pipeline |
| `make synth floorplan place dplace groute` | the flow, stage by stage, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan, 512x64, spare, feed point and four-state checks, and their bad cases |
| `make check-power-sources` | the IR-drop feed points of `signoff/ragwort_dis.power.toml` against the floorplan's TopMetal1 stripes |
| `make check-spares` | every spare group and the revision cells of the placed database against their places |
| `make functional-eco` | the change list of `eco/revision_0201` on a copy of the released database, routing only the touched nets, with its GDS and netlist (`build/eco/revision_0201`) |
| `make eco-checks` | on that copy: the base-layer XOR against the release's GDS, the spare check with the change list, the gate-level `ID` read (`0x52440201`), equivalence with the RTL patched by `eco/revision_0201/source.patch` and synthesized by the flow's script, and that check failing on the unchanged netlist |
| `make eco-signoff` | the sign-off command on the copy, with the release's limits and a `[frozen]` table (`signoff/ragwort_dis_revision_0201.toml`) |
| `make check-base-layers RELEASE_GDS=... CHANGED_GDS=...` | fails on any difference below the metal between two GDS files and lists the metal and via layers that changed; `check-base-layers-cases` shows it failing |
| `make scan-sim check-scan-cases` | the scan shift simulation of the placed netlist, and its bad case |
| `make revision-sim check-revision-cases EXPECTED=52440200` | reads `ID` from a gate netlist after reset (`NETLIST`, default the released one) in Icarus, and fails when asked for another value |
| `make cts groute route eco gds` | the clock tree, global route with repair, detailed route, the timing ECO on the routed database, and the GDS, in `build/flow` |
| `make place-image congestion-image route-image` | the placement picture, the router's congestion map of the repaired global route, and the routed picture |
| `make views` | the hand-off views (LEF, netlist, GDS, and Liberty, SPEF and SDC per corner) into `build/views`, each with its check |
| `make signoff` | the flow to GDS, the full `signoff run` on the release, the views, the floorplan, 512x64, spare, `ID`, scan shift and four-state checks on it, the pictures, and, beside the main sign-off run, the late-change path on a copy (`functional-eco`, `eco-checks`, `eco-signoff`) with the bad cases of the base-layer, `ID` and equivalence checks |
| `make power-sources` | rewrites the IR-drop feed points of `signoff/ragwort_dis.power.toml` from the floorplan |

## Open items

- Release 2.0 is not signed off. Its record run R22 ended with SIGNOFF
  FAIL on the IR drop check alone, which stopped on two feed points that
  2.0's grid no longer has (`runs/closure-14.rst`). With the points
  corrected (commit 8df6227), R22b gave SIGNOFF PASS on a copy of R22's
  database, but the record run, `make signoff SIGNOFF_FLAGS=--record` from
  a clean checkout into an empty build folder, must be made again at a
  commit that carries the correction, and the release run after it. `v2.0` has no row in the
  table of releases. `runs/signoff.csv` holds R22's figures, which the
  command wrote although the run failed.
- The late change's own sign-off (`make eco-signoff`) read the same stale
  feed points in R22, so it has not passed on a 2.0 database. Its other
  checks passed on a copy of R22's database.
- In R22 the timing ECO's second round lost 0.040 ns of setup on the worst
  path (+0.161 to +0.105 ns), where a rerouted net of a weak inverter
  (`_31460_`, `inv_2` driving 171 fF at `6_final`) grew by 6 fF.
- The high context word's pins east of the keep-out face a seven-row strip,
  78% full at placement in T1 (review row B5). No cell is kept out of it
  yet, and routing there is judged only by the clean detailed routes of
  T2, T4 and R22.
- DataACK is sampled at the header load in 2.0, where 1.2 read `CTRL[1]`
  when BHS word 0 was built, so a `CTRL[1]` write made while a PDU waits
  for its slot reaches that PDU in 1.2 and the next one in 2.0 (row B3).
  A descriptor's connection must be below 10; other values give undefined
  headers (row B4).
- The timing ECO picks weak drivers against the kit's 2.5 ns edge, while
  the flow before it repairs to 1.5 ns (row B8).
- In sign-off the `arbitration` bench run goes with `replay_latency`
  (`+then=arbitration`), and `data_ack` and `data_ack_conn` with
  `registers`, because the command takes at most twelve runs. For a PDU
  whose header is loaded while a DataACK or `EXP_CMDSN` write crosses the
  clock domains, the bench accepts either value, but byte 1, ExpCmdSN and
  MaxCmdSN must come from one register state. The bench does not write
  `CONN_CFG` in mid-task.
- The bench's C++ model takes 19 to 31 minutes to compile with `tb/run.sh`'s
  default flags since the 2.0 cases went in. CI runs the sign-off command's
  bench, coverage and mutants beside the flow, and took 19.8 and 23.6
  minutes with other runs on the machine, around its 20-minute aim.
- The timing models carry no OCV, because `write_timing_model` ignores the
  session's derate; `doc/integration.rst` gives the derate the chip applies.
- `signoff` does not check metal density; the block is delivered without
  metal fill (see `doc/integration.rst`).
- Mutants 27 (`pend_pdu_end` never reset) and 29 (the tuple read wait
  dropped from `record_wait`) survive, and mutant 28 is set aside by the
  command (28 of 30 caught, bar 85%, in a run of `make test` at 2.0's RTL).
  `pend_pdu_end` is read only while `tuple_due` is set, and the edge that
  sets `tuple_due` also loads it, so its reset value is never used; a
  replay's first tuple read comes at least eleven cycles after the write
  queue is sampled, behind three header reads that are each at least three
  cycles apart, so every write ahead of it (four at most) has reached its
  bank and the wait never acts. No mutant was drawn on 2.0's new lines.
- The RTL assertions run in `make bench` and in the sign-off command's
  bench, because Verilator 5.046 enables them by default and neither passes
  `--no-assert`.
- The router still moves neighbours of the nets that an ECO round routes
  again; they are counted in each round's log and listed by the functional
  ECO.
- The congestion picture needs OpenROAD's GUI under `xvfb-run`, since the
  router's map is not filled in a batch session.
