# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 36,000 cells.

![Routed design, run R4](runs/route-2.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). Integration notes,
with the hand-off views and the rebank record, are in `doc/integration.rst`.
The review table is `doc/design_review.rst`, and the protocol models are
described in `doc/models.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Run R4 (commit 0f8def1) goes from the
outline frozen at RTL freeze to a routed and ECO-repaired GDS. In the full
`signoff run` it passes 25 checks, among them DRC, LVS, routing, IR drop,
gate-level simulation, mutants and hold at every corner in both modes. It
misses setup by 1.37 ns at slow on 73 endpoints, port skew and clock slew on
the descriptor queue's registers, slew and capacitance on nets into the
macro channels, one unbuffered `scan_in` port and two antenna nets. Each
miss is a row of `signoff/pending` with its figure and cause, and
`runs/route-2.rst` has the diagnosis. Most of what is left comes from the
clock tree, whose root the tree builder puts in the monitor keep-out: one
of its nets reaches the task context channel round a macro.

| Target | Measured | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | setup WNS -1.368 ns, TNS -47.5 ns, 73 of 14,890 endpoints | run R4 sign-off |
| Hold at slow and fast, 50 ps uncertainty | met, worst +0.020 ns | run R4 sign-off |
| Fabric clock 50 MHz, asynchronous | met | run R4 sign-off |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | shift mode met at every corner; 8 chains (7 of 923 to 926 flops on the core clock, 103 on the fabric clock) shift correctly in a gate-level simulation; clock gates take `scan_en` as test enable | run R4 sign-off, `make scan-sim` |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | `make xcheck`, CI |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | held by the SDC (`signoff --early`); port skew 0.679 ns at slow against 0.5 | CI, run R4 sign-off |
| 3:2 outline from 52% utilization | 660,102 um2 of cells at the floorplan and 608,572 um2 of macros give a die of 1,968 x 1,312 um (2,582,016 um2) at 51.7% of the core; 57.6% after routing | `doc/plan.rst`, run R4 |
| Monitor keep-out, a tenth of the outline at 40% of the width | 508.1 um square at (787.2, 656.0) um; no row, cell or Metal1 to Metal3 shape or wire inside | floorplan check, CI and routed |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, supply pins on TopMetal1 | floorplan check on the routed database |
| Static IR drop within 3% per rail | 0.31% (3.7 mV) at 52.2 mW of workload power, fed at the chip grid's expected TopMetal2 crossings | run R4 sign-off |
| DRC and LVS with the kit's decks | clean (density not checked by the command) | run R4 sign-off |
| No 512x64 instance | none in the synthesized and routed netlists, the DEF or the GDS | 512x64 check, CI and routed |
| One 8 KB PDU every 1,060 cycles | 1,054 cycles | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, also with a marker at BHS byte 0 and 4; 6 with a record write waiting for the same bank, as specified | bench `replay_latency` |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | `make test` |
| Mutants | 29 of 30 caught, 20 of 20 in control; the survivor cannot reach a port | `make test` |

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
| `make bench` | the twelve bench runs in Verilator, outside `signoff` |
| `make model` | the Murphi models of the retransmit protocol and pipeline |
| `make synth floorplan place dplace groute` | the flow, stage by stage, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the floorplan, 512x64 and four-state checks, and their bad cases |
| `make scan-sim check-scan-cases` | the scan shift simulation of the placed netlist, and its bad case |
| `make cts groute route eco gds` | the clock tree, global route with repair, detailed route, the ECO on the routed database, and the GDS |
| `make views` | the hand-off views (LEF, netlist, GDS, and Liberty, SPEF and SDC per corner) into `build/views`, each with its check |
| `make signoff` | every stage to GDS, the full `signoff run`, the views, and the floorplan, 512x64, scan shift and four-state checks on the result |
| `make power-sources` | rewrites the IR-drop feed points of `signoff/ragwort_dis.power.toml` from the floorplan |

## Open items

- Every row of `signoff/pending`: setup, port skew and clock slew on the
  descriptor queue's registers, slew and capacitance on the macro channel
  nets, the `scan_in[5]` port buffer and two antenna nets.
- Run R5 hung the tree's channel leaves on chains of their own through the
  channel mouths. Its global route came out better than R4's (hold met,
  setup TNS -6.2 against -38.6 ns), but the routed setup was -2.60 ns on the
  task context read-data registers, and its ECO stopped in the incremental
  global route. That flow is not in this repository; `runs/route-2.rst`
  describes it.
- `signoff` does not check metal density; the kit's fill was not run.
- A replay of a PDU whose record is still being written is dropped and
  reported, even when part of the PDU has already been sent. Replaying the
  part already sent is not implemented.
- A transfer on AHB-Lite in the first two `clk_fab` cycles after a fabric
  reset is not seen, because the block releases its own reset through a
  synchronizer. The specification states it, and firmware waits.
- Mutant 26 (`u_seg.pend_pdu_end` never reset) survives: the register is
  always written on the edge that makes it read, so no port can show it.
