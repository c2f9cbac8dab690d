# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 30,000 logic cells (49,000 with scan, ties, spares and repair).

![Routed design, release 1.2, run R21](runs/route-12.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). Integration notes,
with the hand-off views and the rebank record, are in `doc/integration.rst`.
The review table is `doc/design_review.rst`, and the protocol models are
described in `doc/models.rst`. Run records are in `runs/`.

## Status

Release 1.2 is **signed off**. It is release 1.1's base layers with new metal:
the change list `eco/data_ack/changes.txt` wires ten spare cells into the
DataACK request and moves two revision nets, and adds, moves and resizes no
cell. Run R21, `make signoff SIGNOFF_FLAGS=--record` at commit 4474632,
rebuilt release 1.1's base from its stages, applied the change list and
gave SIGNOFF PASS (29 checks passed, the lock had nothing to compare from
that build folder, and four had nothing to judge), with `signoff/pending`
empty. The project's checks in the same run passed, except the floorplan
check, which counted the DATA_ACK register as a spare outside the chains;
the check was corrected at commit 7e1653c and passed on R21's database.
`signoff run signoff/ragwort_dis.toml --release` from a checkout of commit
7e1653c on R21's build gave SIGNOFF PASS (31 checks passed, the lock and
the 19 recorded figures among them, and three had nothing to judge); its
DRC leaves out the kit's extra rules above 10,000 cells, which R21's full
run ran. The runs are recorded in `runs/closure-12.rst`
and `runs/runs.rst`, and the table below quotes them.

Release 1.2 adds to 1.1:

- `CTRL[1]` DATA_ACK (rw, reset 0). While it is set, every PDU that ends a
  sequence carries A as well as F, so BHS byte 1 is `0xC0` there and `0x00`
  elsewhere, and the header digest and the retransmit record carry the byte
  as sent (`doc/interface.rst`). DATA_ACK is one setting for the block, so
  firmware sets it only while every session is at ErrorRecoveryLevel 1 or
  higher (`doc/integration.rst`).
- `ID` reads `0x52440102`.
- The DATA_ACK register is a spare scan flop, clocked from a core clock
  leaf 13 um away, reset by the core's synchronized reset and stitched into
  `chain_1` (now 969 flops).

`rtl/` holds release 1.2, the RTL of record. Release 1.1's base is rebuilt
from it by `make base`, which copies the tree to `build/base`, takes the
generated patch `eco/data_ack/source.patch` (the RTL difference from commit
cdca221) back out, checks the result against 1.1's RTL checksums
(`eco/data_ack/base_rtl.sha256`) and runs the flow there, so the base
stages' stamps equal run R19's. In R21 they did, and the base's netlist and
DEF were identical to R19's byte for byte.

| Target | Measured | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | setup WNS +0.055 ns, 33,447 endpoints timed; the change list's new paths +1.812 ns or more | run R21 |
| Hold at slow and fast, 50 ps uncertainty | met at every corner and mode, worst +0.031 ns at fast; the new paths +0.205 ns or more at fast | run R21 |
| Fabric clock 50 MHz, asynchronous | met | run R21 |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | shift mode met at every corner (hold +0.031 ns at fast); 8 chains (968, 969, 968, 969, 969, 967 and 961 flops on the core clock, 121 on the fabric clock, the DATA_ACK register in `chain_1`) shift correctly in a gate-level simulation of the released netlist; clock gates take `scan_en` as test enable; 39 spare flops are outside the chains | run R21 |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | `make xcheck`, CI and run R21 |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | held by the SDC (`signoff --early`); port register skew 0.267 ns at slow against 0.5; clock slew 75 ps at typical against 150 | CI, run R21 |
| 3:2 outline from 52% utilization | frozen at 1,968 x 1,312 um (2,582,016 um2) from 660,102 um2 of cells; 688,657 um2 at release 1.1's floorplan (52.9% of the core); 60.8% after routing, unchanged by 1.2 | `doc/plan.rst`, run R21 |
| Monitor keep-out, a tenth of the outline at 40% of the width | 508.1 um square at (787.2, 656.0) um; no row, cell or Metal1 to Metal3 shape or wire inside | floorplan check, CI and run R21 |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, supply pins on TopMetal1 | floorplan check, run R21 |
| Static IR drop within 3% per rail | 0.154% (1.85 mV) at 58.46 mW of workload power, fed at the chip grid's expected TopMetal2 crossings | run R21 |
| DRC and LVS with the kit's decks | clean, with the kit's extra rules (862 rules); density not checked by the command | run R21 |
| Metal-only change of release 1.1 | no cell added, moved or resized (`[frozen]` base layers, placement, clock tree, pins and outline unchanged, the DATA_ACK register's clock aside); the GDS XOR against 1.1's is empty below Metal1 and Metal1 to Metal5 with their vias changed; ten spares used; 34 nets routed again, 5 of them neighbours | run R21 |
| Equivalence with the RTL of record | 6,892 registers paired by name and 22,997 points proved in functional mode; the change list without the `CTRL[1]` read-back term fails at `core_rdata[1]` alone; the command's own `equiv` and `rtl` checks pass | `make eco-equiv check-eco-equiv-cases`, run R21 |
| `ID` | `0x52440102` read from the released netlist after reset | `make eco-id`, run R21 |
| No 512x64 instance | none in the synthesized and released netlists, the DEF or the GDS | 512x64 check, CI and run R21 |
| One 8 KB PDU every 1,060 cycles | 1,055 cycles over 48 PDUs, one of them with two marker words | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, also with a marker at BHS byte 0 and 4; 6 with a record write waiting for the same bank, as specified; partial replays checked word for word (189 in `rtx_stress`) | bench `replay_latency`, `rtx_stress`, `suspend` |
| BHS byte 1 and the header digest | checked on every PDU and replay against the model, with DATA_ACK set, cleared and switched in mid-task, HD_EN on and off and markers in the BHS, at RTL and on both netlists | bench, every run; `data_ack` |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | `make test`, run R21 |
| Mutants | 28 of 30 caught (bar 85%), one set aside, 20 of 20 in control; survivors under open items | `make test`, run R21 |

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

Release 1.1's RTL, constraints and flow up to the routed database are those
of runs R18 (commit 36ee92e) and R19 (commit cefe1ae), whose stage stamps
match; its later commits changed only the functional ECO, the sign-off
configurations and the documents. Release 1.0's are those of run R16 (commit
e6ae1a9), and its release run is recorded in `runs/closure-8.rst`. Both
still build from their commits: R21's base is 1.1's routed database, and
`make place` at 1.0's commit ran on the machine of run R19
(`runs/closure-11.rst`).

## Hand-off

`make views` builds the views from release 1.2's database into `build/views`,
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
`$PDK_ROOT`. `make model` also needs rumur (Debian package `rumur`).

## Test

    make test

This runs `signoff run signoff/ragwort_dis.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) runs it, then synthesis, floorplan and placement,
`signoff run --early` on the placed database, the project's floorplan,
memory-list and four-state checks and the scan shift simulation, each also
shown failing on a bad case.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants through `signoff` |
| `make bench` | the fourteen bench runs in Verilator, outside `signoff`, with the loads of the record write queue's last place |
| `make model` | the Murphi models of the retransmit protocol and pipeline |
| `make synth floorplan place dplace groute` | the flow, stage by stage, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan, 512x64, spare and four-state checks, and their bad cases |
| `make check-spares` | every spare group and the revision cells of the placed database against their places |
| `make base` | release 1.1's base, rebuilt in `build/base` from the RTL of record with `eco/data_ack/source.patch` taken back out and checked against 1.1's RTL checksums (`make base-patch` writes both files) |
| `make functional-eco` | the change list of `eco/data_ack` on the base's routed database, routing only the touched nets, with the GDS, the scan chain report and the new paths' slacks (`build/eco/data_ack`) |
| `make check-eco-base-layers check-eco-spares eco-id eco-scan-sim` | the base-layer XOR against the base's GDS, the spare check with the change list, the gate-level `ID` read, and the scan shift simulation of the ECO's netlist |
| `make eco-equiv check-eco-equiv-cases` | equivalence of the ECO's netlist with the synthesized RTL of record in functional mode, registers paired by name (`scripts/eco_equiv.sh`), and its bad case, the change list without the `CTRL[1]` read-back term |
| `make check-base-layers RELEASE_GDS=... CHANGED_GDS=...` | fails on any difference below the metal between two GDS files and lists the metal and via layers that changed; `check-base-layers-cases` shows it failing |
| `make scan-sim check-scan-cases` | the scan shift simulation of the placed netlist, and its bad case |
| `make revision-sim check-revision-cases EXPECTED=52440102` | reads `ID` from a gate netlist after reset (`NETLIST`, default the ECO's) in Icarus, and fails when asked for another value |
| `make cts groute route eco gds` | the clock tree, global route with repair, detailed route, the timing ECO on the routed database, and the GDS, in `build/flow` (in `build/base` for the release) |
| `make views` | the hand-off views of release 1.2 (LEF, netlist, GDS, and Liberty, SPEF and SDC per corner) into `build/views`, each with its check |
| `make signoff` | the base, the change list, the full `signoff run` on release 1.2, the views, and the floorplan, 512x64, spare, base-layer, `ID`, equivalence, scan shift and four-state checks on the result, with the bad cases of the base-layer, `ID` and equivalence checks |
| `make power-sources` | rewrites the IR-drop feed points of `signoff/ragwort_dis.power.toml` from the floorplan |

## Open items

- The task context's read-data register and its hold mux stand about 720 um
  from their macro pins, so the first gate at the pin drives the whole wire.
  This path was the worst before the ECO in R16, S9, R18 and R19 (-1.687 ns
  at `6_final` in R18 and R19), and the ECO's buffers repair it (+0.059 ns at sign-off,
  4 ps behind the worst path). Three attempts at the cause overflowed global
  route in the task context's channel mouths: holding the mux and register
  at the pins (run R17, 3,103 overflows); the same with the memory test
  read-back mux split, so that no load draws the registers east (trial S10,
  3,237); and S10 with an inverter of its own beside each hold mux, whose
  feedback had crossed a mouth twice per bit (trial S11, 890, the best).
  What is left is the registers' own nets beside the write-side nets in the
  mouths. A further attempt needs room in the mouths, a floorplan change
  (`runs/closure-11.rst`), so it is left for the next base-layer revision;
  release 1.2 changes only metal.
- DATA_ACK is one setting for the block. An enable per connection would take
  ten spare flops (a quarter of them) and a ten-way mux, and is left for the
  next base-layer revision.
- The descriptor queue's placement region never bounded the queue and is
  taken out of the flow. The queue's input paths are no longer the worst at
  typical in R18 and R19 (`mbist_en` to the bank offset registers, +1.507 ns).
- In sign-off the `arbitration` bench run goes with `replay_latency`
  (`+then=arbitration`) and `data_ack` with `registers`, because the command
  takes at most twelve runs. A PDU whose word 0 is built while a DATA_ACK
  write crosses the clock domains may show either value, and the bench
  accepts either there; how often that window is hit is printed, not
  asserted.
- The hand-off views were built from R19's database by `make signoff`, and
  each passed its check (the standalone SDC of each corner gives the
  sign-off's slack in OpenSTA within 5 ps, and the LEF keeps Metal1 to
  Metal3 out of the keep-out).
- The timing models carry no OCV, because `write_timing_model` ignores the
  session's derate; `doc/integration.rst` gives the derate the chip applies.
- `signoff` does not check metal density; the block is delivered without
  metal fill (see `doc/integration.rst`).
- Mutants 27 (`pend_pdu_end` never reset) and 29 (the tuple read wait
  dropped from `record_wait`) survive, and mutant 28 is set aside by the
  command (28 of 30 caught, bar 85%). The mutants were drawn again with
  release 1.2's lines in, and the one drawn on them (mutant 16,
  `cfg_data_ack` stuck at 0 in the A bit) is caught by `fabric_reset`. 27 and 29 are the old survivors 27
  and 30: `pend_pdu_end` is read only while `tuple_due` is set, and the edge
  that sets `tuple_due` also loads it, so its reset value is never used; a
  replay's first tuple read comes at least eleven cycles after the write
  queue is sampled, behind three header reads that are each at least three
  cycles apart, so every write ahead of it (four at most) has reached its
  bank and the wait never acts. Mutant 25 (`u_rtx.record_entry[250]` stuck
  at 1) makes a full-width write in the last place of the record write queue
  a low-half write. Only BHS word 5 reaches that place as a full-width
  write, and its upper lane (the residual count) is 0 in every PDU, so the
  `mbist` run catches it over a pattern that a memory test leaves in word 5
  of every slot.
- The RTL assertions run in `make bench` and in the sign-off command's
  bench, because Verilator 5.046 enables them by default and neither passes
  `--no-assert`. The command's build line in its `bench/build.log.cmd`
  reads `verilator --timing --timescale 1ns/1ps -Wno-fatal ... -DFUNCTIONAL
  -DUNIT_DELAY= ... --cc --main --exe --prefix Vbench --top-module
  ragwort_dis_tb ...`, and a failing assertion built with the same options
  printed `Assertion failed`. All 24 `assert property` statements of the RTL
  are compiled in, and none fired.
- The router still moves neighbours of the nets that an ECO round routes
  again (858 in R18's first round, 21 in its second, and 5 for release
  1.2's change list in R21); they are counted in each round's log and
  listed by the functional ECO.
- Release 1.2's change list hangs a spare `inv_4` on the 611 um DATA_ACK
  leg for its gate area alone, because the leg broke the antenna rule at a
  `nand3_1` input and a diode would have been a new cell. The inverter's
  output is open and switches only when DATA_ACK is written.
