# Ragwort-DIS

Ragwort-DIS is the iSCSI Data-In sender of a four-port 1GbE iSCSI offload
adapter. It cuts SCSI read data into Data-In PDUs, inserts T10 DIF tuples,
adds CRC32C header and data digests and fixed-interval markers, and streams
the result to the TCP offload engine. A retransmit buffer of four 256x64
SRAM banks keeps the header, digests and tuples of every unacknowledged PDU,
so a retransmission re-fetches only payload from the host. The block is one
flat level, `ragwort_dis`, in IHP SG13G2 at 133 MHz, with seven SRAM macros.

The specification is in `doc/interface.rst` (ports and registers) and
`doc/plan.rst` (structure, budgets, floorplan and clocking), with the review
table in `doc/design_review.rst` and the protocol models in `doc/models.rst`.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow
through placement are in place. Routing, the full sign-off run and the
frozen outline are still to come. The pending list is `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for
`make model`.

## Test

    make test

This runs `signoff run signoff/ragwort_dis.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) runs it, then synthesis, floorplan and global placement,
`signoff run --early` on the placed database, and the project's floorplan
and memory-list checks.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench and mutants through `signoff` |
| `make bench` | the testbench runs in Verilator, outside `signoff` |
| `make model` | the Murphi models of the retransmit protocol and pipeline |
| `make synth floorplan place dplace groute` | the flow, stage by stage, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | floorplan and 512x64 checks, each also shown failing on a bad case |
