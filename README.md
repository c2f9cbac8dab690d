# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 30,000 logic cells (49,000 with scan, ties, spares and repair).

![Routed design, run R18](runs/route-10.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). Integration notes,
with the hand-off views and the rebank record, are in `doc/integration.rst`.
The review table is `doc/design_review.rst`, and the protocol models are
described in `doc/models.rst`. Run records are in `runs/`.

## Status

Release 1.1 is **signed off**. Run R19, `make signoff` from a clean checkout
of commit cefe1ae into an empty build folder on a new machine, gave SIGNOFF
PASS (29 checks passed, five had nothing to judge), and the floorplan,
512x64, spare, scan shift, four-state, `ID` and base-layer checks passed on
its result, as did the hand-off views' own checks. It repeats run R18
(commit 36ee92e, the same flow inputs) exactly, figure for figure.
`signoff/pending` is empty. `signoff run signoff/ragwort_dis.toml
--release` from a checkout of commit cdca221, tagged `v1.1`, on R19's build
gave SIGNOFF PASS (30 checks passed, the recorded figures among them, and
four had nothing to judge). The runs are recorded in `runs/closure-10.rst`,
`runs/closure-11.rst` and `runs/runs.rst`, and the table below quotes them.

Release 1.1 adds to 1.0:

- 40 groups of spare cells (12,919 um2, 1.5% of the standard-cell area),
  fixed and `dont_touch` before global placement, kept out of the scan
  chains, the clock tree and every repair, with a group at each channel
  mouth and a check of every group (`make check-spares`), mapped in
  `doc/integration.rst`;
- a metal-programmable revision field, `ID[15:0]` from 16 tie-high and
  tie-low pairs, reading `0x52440101`;
- an ECO whose rounds route again only the nets whose cells changed (1,515
  and 31 nets in the two rounds of R18 and R19, where R16's routed 3,851,
  2,691 and 2,637);
- a functional ECO driven by a change list, with the metal-only revision
  bump to `0x0102` as its first use (run E1): no layer below Metal1
  changes, the copy reads `0x52440102` at gate level, and the copy has its
  own sign-off configuration, `signoff/ragwort_dis_revision_0102.toml`,
  which gave SIGNOFF PASS on R19's copy (31 checks passed, the `[frozen]`
  table with no change to the base layers, placement, clock tree or pins).

`v1.0` (commit 080f2fd) still builds from its tag. Its own checkout ran
synthesis, floorplan and global placement with their checks (`make place`)
on the tools that built 1.1, last on the machine of run R19, and it was
last built in full as run R16.

| Target | Measured | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | setup WNS +0.055 ns, 33,441 endpoints timed | release run on run R19 |
| Hold at slow and fast, 50 ps uncertainty | met at every corner and mode, worst +0.031 ns at fast | release run on run R19 |
| Fabric clock 50 MHz, asynchronous | met | release run on run R19 |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | shift mode met at every corner; 8 chains (seven of 961 to 969 flops on the core clock, 121 on the fabric clock) shift correctly in a gate-level simulation; clock gates take `scan_en` as test enable; the 40 spare flops are outside the chains | release run and `make signoff`, run R19 |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | `make xcheck`, CI |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | held by the SDC (`signoff --early`); port register skew 0.267 ns at slow against 0.5; clock slew 75 ps at typical against 150 | CI, release run on run R19 |
| 3:2 outline from 52% utilization | frozen at 1,968 x 1,312 um (2,582,016 um2) from 660,102 um2 of cells; the RTL since grew to 688,657 um2 at the floorplan (52.9% of the core); 56.5% at global placement with the spares, 60.8% after routing | `doc/plan.rst`, run R19 |
| Monitor keep-out, a tenth of the outline at 40% of the width | 508.1 um square at (787.2, 656.0) um; no row, cell or Metal1 to Metal3 shape or wire inside | floorplan check, CI and routed |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, supply pins on TopMetal1 | floorplan check on the routed database |
| Static IR drop within 3% per rail | 0.154% (1.85 mV) at 58.4 mW of workload power, fed at the chip grid's expected TopMetal2 crossings | release run on run R19 |
| DRC and LVS with the kit's decks | clean, with the kit's extra rules in the full run (the release run leaves them out above 10,000 cells); density not checked by the command | release run on run R19 |
| No 512x64 instance | none in the synthesized and routed netlists, the DEF or the GDS | 512x64 check, CI and routed |
| One 8 KB PDU every 1,060 cycles | 1,055 cycles over 48 PDUs, one of them with two marker words | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, also with a marker at BHS byte 0 and 4; 6 with a record write waiting for the same bank, as specified; partial replays checked word for word (209 in `rtx_stress`) | bench `replay_latency`, `rtx_stress`, `suspend` |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | `make test` |
| Mutants | 28 of 30 caught (bar 85%), one set aside, 20 of 20 in control; survivors under open items | `make test`, run R19 |

## Hand-off

`make views` builds the views from the final database into `build/views`,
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

Release 1.1 is commit cdca221, tagged `v1.1`. Its RTL, constraints and
flow up to the routed database are those of runs R18 (commit 36ee92e) and
R19 (commit cefe1ae), whose stage stamps match; the later commits change
only the functional ECO, the sign-off configurations and the documents. The
views of 1.1 were built from R19, as they had been from R18.

Release 1.0 is commit 080f2fd, tagged `v1.0`. Its RTL, constraints and flow
are those of run R16 (commit e6ae1a9), and the bench gained the directed case
for mutant 25 after it. `signoff run signoff/ragwort_dis.toml --release` on
R16's build at that commit gave SIGNOFF PASS (30 checks passed, the recorded
figures among them), as recorded in `runs/closure-8.rst`.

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
| `make bench` | the thirteen bench runs in Verilator, outside `signoff`, with the loads of the record write queue's last place |
| `make model` | the Murphi models of the retransmit protocol and pipeline |
| `make synth floorplan place dplace groute` | the flow, stage by stage, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan, 512x64, spare and four-state checks, and their bad cases |
| `make check-spares` | every spare group and the revision cells of the placed database against their places |
| `make functional-eco ECO_NAME=revision_0102` | the change list of `eco/NAME` on a copy of the final database, its GDS, the base-layer and spare checks, the source patch and the `ID` read |
| `make eco-signoff ECO_NAME=revision_0102` | the above, then the patched RTL synthesized in the copy and `signoff run signoff/ragwort_dis_NAME.toml` on the copy, with its `[frozen]` table against the release database |
| `make check-base-layers RELEASE_GDS=... CHANGED_GDS=...` | fails on any difference below the metal between two GDS files and lists the metal and via layers that changed; `check-base-layers-cases` shows it failing |
| `make scan-sim check-scan-cases` | the scan shift simulation of the placed netlist, and its bad case |
| `make revision-sim check-revision-cases EXPECTED=52440101` | reads `ID` from a gate netlist after reset (`NETLIST`, default `build/flow/7_eco.v`) in Icarus, and fails when asked for another value |
| `make cts groute route eco gds` | the clock tree, global route with repair, detailed route, the ECO on the routed database, and the GDS |
| `make views` | the hand-off views (LEF, netlist, GDS, and Liberty, SPEF and SDC per corner) into `build/views`, each with its check |
| `make signoff` | every stage to GDS, the full `signoff run`, the views, and the floorplan, 512x64, spare, scan shift, four-state, `ID` and base-layer checks on the result, and the revision bump with its own sign-off |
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
  (`runs/closure-11.rst`).
- The descriptor queue's placement region never bounded the queue and is
  taken out of the flow. The queue's input paths are no longer the worst at
  typical in R18 and R19 (`mbist_en` to the bank offset registers, +1.507 ns).
- In sign-off the `arbitration` bench run goes with `replay_latency`
  (`+then=arbitration`), because the command takes at most twelve runs.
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
  command (28 of 30 caught, bar 85%). The mutants were drawn again after the
  framer's skid entry changed the RTL. 27 and 29 are the old survivors 27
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
- No spare has been used on a timed path, and no flop fix has been made;
  the plan's procedure for one (clock tap, reset, scan stitching) is
  untested (review rows V2 to V6).
- The router still moves neighbours of the nets that an ECO round routes
  again (858 in R18's first round, 21 in its second); they are counted in
  each round's log.
