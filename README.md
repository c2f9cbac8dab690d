# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros
and about 34,000 cells.

![Placed design, run P5](runs/placement.png)

The specification is `doc/interface.rst` (ports, registers, behaviour) and
`doc/plan.rst` (structure, budgets, floorplan, clocking). The review table is
`doc/design_review.rst`, and the protocol models are described in
`doc/models.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. One full pass reached GDS (run R3): the
clock tree with early macro clocks, routing with no router violations, DRC
and LVS clean. The full `signoff run` fails on setup (-2.46 ns at slow, on
nets that leave the macro channels), hold (-0.19 ns at fast), 15 antenna nets,
clock slew and port skew, slew and capacitance on the same long nets, and six
unbuffered `scan_out` ports. It also failed gate-level simulation, which the
bench caused by judging ports before the first reset; with that fixed, all 24
gate-level runs pass on the synthesized and the routed netlist. Each miss is a row of
`signoff/pending` with its figure and cause, and `runs/route-1.rst` has the
diagnosis. The outline for RTL freeze is not derived yet.

![Routed design, run R3](runs/route-1.png)

| Target | Measured | Where |
|---|---|---|
| Core clock 133 MHz (7.5 ns) at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | signed-off setup WNS -2.457 ns, TNS -598.8 ns (placed: +0.075 ns) | run R3, commit 40bbd17 (placed: P5, 7e8b5ce) |
| Hold at slow and fast, 50 ps uncertainty | -0.194 ns at fast, 19 endpoints, all scan paths under one late clock net | run R3 |
| Fabric clock 50 MHz, asynchronous | met in the full sign-off run | run R3 |
| Scan shift at 25 MHz on both clocks, full scan, clock gating | 8 chains (7 x 921 flops on the core clock, 103 on the fabric clock) shift correctly in a gate-level simulation at 40 ns; clock gates take `scan_en` as test enable; shift timing not run yet | `make scan-sim` on the placed netlist |
| No unknown control output after reset | none in a four-state Icarus simulation, idle and enabled | `make xcheck`, CI |
| Port budgets (host 3.0, cmd 3.8, tcp 3.4, rtx 3.8, ahb 10 ns) | SDC held to them by `signoff --early`: sdc, constrained and exceptions pass | CI |
| 3:2 outline from 52% utilization | trial outline 1,950 x 1,300 um die, 54.8% after placement; the RTL-freeze outline is not derived yet | run P5 |
| Monitor keep-out, a tenth of the outline at 40% of the width | 504 um square at (780, 650) um; no row, cell or Metal1 to Metal3 shape inside | floorplan check, CI |
| Signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, supply pins on TopMetal1 | floorplan check, CI |
| Static IR drop within 3% per rail | 0.41% at 52.7 mW of workload power (block pins as feeds) | run R3 |
| DRC and LVS with the kit's decks | clean | run R3 |
| No 512x64 instance | none in the synthesized netlist or the placed database | 512x64 check, CI |
| One 8 KB PDU every 1,060 cycles | 1,054 cycles | bench `workload` |
| Replay latency at most 5 cycles | 5 cycles, also with a marker at BHS byte 0 and 4 | bench `replay_latency` |
| Coverage 90% of lines and branches | 98.9% of lines, 98.4% of branches | `make test` |
| Mutants 26 of 30, 14 of 20 in control | 90% and 80% | `make test` |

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

## Open items

- Every row of `signoff/pending`: routed setup and hold, antennas, clock
  slew and port skew, slew and capacitance, `scan_out` port buffers and the
  run record. The next step is a fence per macro channel
  for its read and write logic, as `runs/route-1.rst` explains.
- The outline for RTL freeze, from the measured cell area, and the hand-off
  views (LEF, Liberty, SPEF, SDC).
- The floorplan check cannot read routed wires yet, so `make signoff` runs
  it on the routed database and it fails there.
- A replay of a PDU whose record is still being written is dropped and
  reported, even when part of the PDU has already been sent. Replaying the
  part already sent is not implemented.
- A transfer on AHB-Lite in the first two `clk_fab` cycles after a fabric
  reset is not seen, because the block releases its own reset through a
  synchronizer. The specification states it, and firmware waits.
