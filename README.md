# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 30,000 logic cells (44,000 with scan, ties and repair).

![Routed design, run R15](runs/route-7.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). Integration notes,
with the hand-off views and the rebank record, are in `doc/integration.rst`.
The review table is `doc/design_review.rst`, and the protocol models are
described in `doc/models.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**, and release 1.0 has not been made. The
last full sign-off is run R15 (commit 7078b29, three ECO rounds), recorded
in `runs/closure-7.rst` and `runs/runs.rst`, and the table below quotes it.
It misses setup at slow by 0.053 ns at one endpoint, the enable of a record
clock gate in `u_rtx`, which is the one row of `signoff/pending`. The run
started with an empty pending list and so ended SIGNOFF FAIL; with that row,
`signoff run --only slack` on the same build gives OPEN. Every
other check passed or had nothing to judge, among them hold at every corner,
port skew and clock slew, slew, capacitance and fanout, the gate-level runs,
equivalence, DRC, LVS and IR drop. Run R14 (commit 7fc63f2, from a clean
checkout) came within 0.003 ns of setup at the same kind of endpoint but
left one output buffer 7 fF over its capacitance limit. R15 took R14's
databases up to detailed routing, whose inputs are the same, and ran the
changed ECO and the sign-off again.

Since R8, the `u_conn` datapath clock gates are split at bank 1's lower
edge (clock slew 84 ps at typical in R13, was 287), scan chains end on
ungated flops (port skew 0.27 ns, was 1.17), the framer's skid entry took
`tcp_tready` off the critical paths, and the ECO buffers every long net on
a failing path and puts a buf_8 beside each weak driver. Holding each
read-data path's hold mux at its macro pins overflowed global route (runs
R11 and R12), so it stays with the placer.

| Target | Measured | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | setup WNS -0.053 ns at 1 of 15,518 endpoints (a record clock gate's enable); best R14 -0.003 ns | run R15 sign-off |
| Hold at slow and fast, 50 ps uncertainty | met at every corner and mode, worst +0.032 ns at fast | run R15 sign-off |
| Fabric clock 50 MHz, asynchronous | met | run R15 sign-off |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | shift mode met at every corner; 8 chains (seven of 962 to 969 flops on the core clock, 121 on the fabric clock) shift correctly in a gate-level simulation of the placed netlist; clock gates take `scan_en` as test enable | run R15 sign-off, `make scan-sim` |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | `make xcheck`, CI |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | held by the SDC (`signoff --early`); port register skew 0.274 ns at slow against 0.5; clock slew 84 ps at typical against 150 | CI, run R15 sign-off |
| 3:2 outline from 52% utilization | frozen at 1,968 x 1,312 um (2,582,016 um2) from 660,102 um2 of cells; the RTL since grew to 688,657 um2 at the floorplan (52.9% of the core); 60.3% after routing | `doc/plan.rst`, run R15 |
| Monitor keep-out, a tenth of the outline at 40% of the width | 508.1 um square at (787.2, 656.0) um; no row, cell or Metal1 to Metal3 shape or wire inside | floorplan check, CI and routed |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, supply pins on TopMetal1 | floorplan check on the routed database |
| Static IR drop within 3% per rail | 0.172% (2.06 mV) at 58.6 mW of workload power, fed at the chip grid's expected TopMetal2 crossings | run R15 sign-off |
| DRC and LVS with the kit's decks | clean (density not checked by the command) | run R15 sign-off |
| No 512x64 instance | none in the synthesized and routed netlists, the DEF or the GDS | 512x64 check, CI and routed |
| One 8 KB PDU every 1,060 cycles | 1,055 cycles over 48 PDUs, one of them with two marker words | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, also with a marker at BHS byte 0 and 4; 6 with a record write waiting for the same bank, as specified; partial replays checked word for word (209 in `rtx_stress`) | bench `replay_latency`, `rtx_stress`, `suspend` |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | `make test` |
| Mutants | 28 of 30 caught (bar 85%), one set aside, 20 of 20 in control; survivors under open items | `make test` |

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
| `make checks` | the floorplan, 512x64 and four-state checks, and their bad cases |
| `make scan-sim check-scan-cases` | the scan shift simulation of the placed netlist, and its bad case |
| `make cts groute route eco gds` | the clock tree, global route with repair, detailed route, the ECO on the routed database, and the GDS |
| `make views` | the hand-off views (LEF, netlist, GDS, and Liberty, SPEF and SDC per corner) into `build/views`, each with its check |
| `make signoff` | every stage to GDS, the full `signoff run`, the views, and the floorplan, 512x64, scan shift and four-state checks on the result |
| `make power-sources` | rewrites the IR-drop feed points of `signoff/ragwort_dis.power.toml` from the floorplan |

## Open items

- Every row of `signoff/pending`, from run R15 (see the status above and
  `runs/closure-7.rst`).
- The flow's own setup figure counts paths from `scan_en` into the scan
  data inputs, which sign-off holds at 0 in functional mode, so the ECO
  rounds spend effort there and judge a round by a figure up to 0.2 ns
  worse than sign-off's.
- Every ECO round routes again about 2,600 nets whose wires end in a bare
  stub (the router stops on them otherwise), so each round moves some nets
  that were just inside their slew or capacitance limit.
- The hold mux of each read-data path still stands away from its macro
  pins: holding it at the pins overflowed global route (runs R11 and R12),
  and the ECO buffers the first gate's long net instead.
- The descriptor queue's placement region has never bounded the queue: the
  global placer honours a region only through a group, and with a group this
  one stops the placer (utilization 117% in the region). About half the
  queue's registers lie outside it.
- In sign-off the `arbitration` bench run goes with `replay_latency`
  (`+then=arbitration`), because the command takes at most twelve runs.
- The hand-off views were built from R15's database by `make signoff`, and
  each passed its check (the standalone SDC of each corner gives the
  sign-off's slack in OpenSTA within 5 ps, and the LEF keeps Metal1 to
  Metal3 out of the keep-out). As the block is not signed off, they are the
  best routed database, not a release.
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
- The RTL assertions do not run in `make bench` (Verilator without
  `--assert`).
