# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 30,000 logic cells (49,000 with scan, ties, spares and repair).

![Routed design, release 2.0, trial T4](runs/route-13.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). Integration notes,
with the hand-off views and the rebank record, are in `doc/integration.rst`.
The review table is `doc/design_review.rst`, and the protocol models are
described in `doc/models.rst`. Run records are in `runs/`.

## Status

`rtl/` and the flow hold release 2.0, which is **not signed off yet**:
its record run (`make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of the release commit into an empty build folder) and its release
run have not been made. Release 1.2 (tag `v1.2`, run R21) is the latest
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

The trial runs are recorded in `runs/closure-13.rst`. The table gives
release 2.0's figures where a trial measured them, and marks the rest.

| Target | Release 2.0 | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | setup WNS +0.144 ns, TNS 0, at `6_final` before the timing ECO, on the flow's own extraction; +0.006 ns at `5_groute`; not yet judged by `signoff` | trial T5 |
| Hold at slow and fast, 50 ps uncertainty | +0.112 ns at slow and +0.010 ns at fast at `6_final`, flow's extraction; not yet judged by `signoff` | trial T5 |
| Task context read path | met with no ECO cell on it: `A_DOUT` to its register +1.78 ns (low word) and +2.08 ns (high word) at `5_groute` in T4, and nowhere among the failing paths of T2, T4 or T5 at `6_final` (R21: -1.687 ns, repaired by the ECO) | trials T2, T4, T5 |
| Timing ECO a trim | 70 + 19 cells and 152 + 37 nets in two rounds, ending at +0.126 ns setup, +0.032 ns hold at fast, no slew, capacitance or antenna miss, flow's timing (R21: 874 + 17 cells, 1,515 + 31 nets) | trial T4e |
| Late change on metal alone | revision bump to `0x0201` on T4's database: base layers identical, spare check, equivalence with the patched RTL and `ID` read pass; no sign-off of the copy yet | trial T4 |
| Fabric clock 50 MHz, asynchronous | met in the flow; not yet judged by `signoff` | trial T5 |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | 8 chains shift correctly in a gate-level simulation of the placed netlist; the read-data registers hang on clock gates whose test enable is `scan_en` | CI |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | CI |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | held by the SDC (`signoff --early`); port register offset at most 0.276 ns from the mean after the tree, flow's report | CI, trial T5 |
| 3:2 outline from 52% utilization | unchanged, 1,968 x 1,312 um; 53.2% at the floorplan, 61% after routing (T4) | floorplan check, CI |
| Monitor keep-out, a tenth of the outline at 40% of the width | 508.1 um square at (787.2, 656.0) um; no row, cell or Metal1 to Metal3 shape inside | floorplan check, CI |
| Global route | no overflow, every trial; router's map in `runs/congestion-13.png` | trials T1 to T5 |
| Static IR drop within 3% per rail | not yet measured at 2.0 (R21: 0.154%) | |
| DRC and LVS with the kit's decks | not yet run at 2.0; the router reports no violation at `6_final` | trials T2, T4, T5 |
| No 512x64 instance | none in the synthesized netlist or the placed database | 512x64 check, CI |
| One 8 KB PDU every 1,060 cycles | 1,055 cycles | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, with markers at BHS byte 0 and 4 | bench `replay_latency` |
| BHS byte 1 and the header digest | checked on every PDU and replay against the model, with `CTRL[1]` and `DATA_ACK_EN` set, cleared and changed in mid-task, HD_EN on and off and markers in the BHS | bench `data_ack`, `data_ack_conn` |
| Coverage 90% of lines and branches | 99.0% of lines, 98.5% of branches | `make test` |
| Mutants | 28 of 30 caught (bar 85%), 20 of 20 in control; survivors under open items | `make test` |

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
they took 19.8 minutes on a clean clone with an empty HOME, against 31 to
46 minutes one after the other.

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
| `make signoff` | the flow to GDS, the full `signoff run` on the release, the views, the floorplan, 512x64, spare, `ID`, scan shift and four-state checks on it, the pictures, and the late-change path on a copy (`functional-eco`, `eco-checks`, `eco-signoff`) with the bad cases of the base-layer, `ID` and equivalence checks |
| `make power-sources` | rewrites the IR-drop feed points of `signoff/ragwort_dis.power.toml` from the floorplan |

## Open items

- Release 2.0 is not signed off. Its record run, `make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout of the release commit into
  an empty build folder, and its release run (`--release` from a checkout of
  that commit) have not been made, so `runs/signoff.csv` still holds run
  R21's figures of release 1.2, and `v2.0` has no row in the table of
  releases.
  Trial T5, `make signoff` from a clean clone of commit 417d679 into an
  empty build folder, met setup (+0.144 ns) and hold (+0.010 ns at fast) at
  `6_final` before the timing ECO, on the flow's own extraction. It was
  stopped in its timing ECO by a command meant for another run, so its
  sign-off run, views and project checks did not run
  (`runs/closure-13.rst`).
- The late change's demonstration (revision bump to `0x0201`) has run on
  trial T4's database only, not on a sign-off run's.
  There it passed the base-layer XOR (nothing changed below Metal1; Metal2
  to Metal4 and their vias changed), the spare check, equivalence with the
  patched RTL (6,903 registers paired, 23,051 points proved; the unchanged
  netlist fails at `core_rdata[0]` alone) and the gate-level `ID` read
  (`0x52440201`). The copy's own sign-off has not run.
- The timing ECO is still needed for a trim: for slew and capacitance
  misses and antenna nets in T5, and in T4 also for three data digest
  endpoints at up to -0.071 ns and a hold miss of -0.028 ns at fast. T4's
  ECO left one capacitance miss at a task context `A_DOUT` pin (79 fF
  against 64): its repair made the pin's register wider, and legalization
  found no room in the full strip at the pin and moved it across the
  macro. The read-data registers now keep their size through the ECO
  (commit 433fe8d), and T4e, T4's ECO run again with that change, ended
  with no miss; it has not yet run inside a sign-off run.
- The high context word's pins east of the keep-out face a seven-row strip,
  78% full at placement in T1 (review row B5). No cell is kept out of it
  yet, and routing there is judged only by T2's and T4's clean detailed
  routes.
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
  default flags since the 2.0 cases went in; the sign-off command's bench,
  coverage and mutants together took 22 minutes in a CI-like run.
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
