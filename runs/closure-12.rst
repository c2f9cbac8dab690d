Release 1.2, the DataACK request on release 1.1's base layers (runs R20 and R21, ECO stops E2 and E3)
=======================================================================================================

Release 1.2 adds ``CTRL[1]`` DATA_ACK and the A bit of BHS byte 1 as a
change list on release 1.1's routed database, with no cell added, moved or
resized. The RTL of record is 1.2, and the base layers are rebuilt from it
by ``make base``, which takes the RTL difference back out in a tree of its
own.

Base layers
-----------

The base tree was built from an empty build folder at commit eaabb2c, whose
flow inputs are those of release 1.1, at 8 threads in 1 h 38 min. Its
stage stamps are equal to R19's, file for file, and its routed netlist and
DEF are identical to R19's byte for byte, with the same stage figures:

.. code-block:: text

   5_groute_before_repair, slow corner: setup WNS -2.072 ns, TNS -170.410 ns, hold WNS -0.166 ns, TNS -2.686 ns
   6_final, slow corner: setup WNS -1.687 ns, TNS -105.561 ns, hold WNS 0.027 ns, TNS 0.000 ns
   7_eco_1: setup 0.039 ns, hold -0.078 ns, 1 slew and capacitance misses

Every later ``make signoff`` at the commits below copied the tree again,
took ``eco/data_ack/source.patch`` back out, checked the RTL against
release 1.1's checksums and found nothing to rebuild (``make[1]: Nothing to
be done for 'place'``).

New nets without wires (run R20)
--------------------------------

R20 was ``make signoff SIGNOFF_FLAGS=--record`` at commit 57d34d6. The
functional ECO reported no routing or antenna violation and release 1.1's
slacks, but sign-off's LVS found every net that the change list creates
open:

.. code-block:: text

   FAIL  lvs          10 of 11 items passed, 1027 s
           fail opens: 9 opens: cfg_data_ack is in 5 pieces, the smallest with spare_g25_a21oi_1_0/A2 (681.36, 153.09),
           ctrl_read_ack_n is in 2 pieces, ... data_ack_west is in 2 pieces, ... and 4 more

The ECO script created those nets before ``global_route
-start_incremental``. The incremental global route routes only the nets
that change after it starts, so the nine new nets got no guides, and the
detailed router left them without wires and without a violation. The ECO's
own timing had read them with no parasitics. Of the 28 touched nets, only
the 19 that existed before had been routed again (plus one neighbour).
R20 was stopped there. The fix (commit e51e979) starts the incremental
route before the first edit and stops the script on any touched net that
has a load and no wire.

The antenna rule on the long leg (E2, E3)
-----------------------------------------

With the new nets routed, the ECO stopped on one antenna violation (E2, at
e51e979). The script now keeps the failed database, and its verbose report
named the net:

.. code-block:: text

   Net: data_ack_west
     Pin:   spare_g17_nand3_1_0/B (sg13g2_nand3_1)
       Layer: Metal4
         Partial area ratio:  370.08
         Cumulative area ratio:  377.12
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The 611 um leg from the g25 ``buf_8`` runs north on Metal4 and ends at one
``nand3_1`` input of 0.242 um2 of gate. A diode would be a new cell. E3
(commit 62cdfdb) tried ``repair_antennas -jumper_only`` in the incremental
route. It read the detailed routes instead
(``GRT-0121 repair_antennas should perform only one iteration when the
routing source is detailed routing``), moved 254 nets that the list had not
touched, and left two violations, so it was taken out again. The change
list (commit 4474632) connects the g17 ``inv_4``'s input (0.967 um2) to the
leg as well, which takes the ratio to about 75, with the inverter's output
open like every unused spare's. The plan's section on the change list now
records the case.

Run R21
-------

R21 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 4474632 on the
base above, at 8 threads.

.. code-block:: text

   functional eco: 29 nets touched, 0 left open, 10 spares used, no cell added or moved
   functional eco: spare_g25_sdfrbpq_1_0 joins chain_1 after u_regs.u_core.irq_enable_q[0]$_DFFE_PN0P_, now 969 flops
   functional eco: 34 nets routed again, 5 of them not touched by the list
   functional eco: also rerouted net20611 net17907 _24482_ ctx1_rdata\[19\] eco_drive_net24735
   functional eco: 0 routing violations, 0 antenna violations
   functional eco: setup 0.055 ns at slow, hold 0.191 ns at slow and 0.031 ns at fast

Sign-off passed with every check but the lock, which had nothing to
compare because this build folder lies outside the project's parent folder
(the release run below compared it):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 277 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 606 s
   PASS  lvs          11 of 11 items passed, 1687 s
   PASS  gatesim      24 of 24 items passed, 2517 s
   PASS  slack        39 of 39 items passed, 2075 s
   PASS  rtl          6 of 6 items passed, 2735 s
   PASS  drc          3 of 3 items passed, 3521 s
           note: density was not checked
   SIGNOFF PASS ragwort_dis: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ``[frozen]`` table against the base found no change to the base
layers, placement, pins, pin order or outline, and none to the clock tree
but the DATA_ACK register's sink, which it lists as excepted. The command
counts two cells added and two removed, with none moved or resized: as in
the revision bump E1, the tie cell that takes over a revision bit's net
counts as added and the one it leaves as removed, though both stand where
they were. The gate-level runs include ``registers`` with ``data_ack`` on
the synthesized and the released netlist.

The new paths' slacks on the ECO's database, with the new wires extracted,
against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Setup at slow
     - Hold at fast
   * - ``_24481_`` through the g21 ``nand2_1`` and ``inv_1`` to
       ``sg_data[14]``
     - 2.67 ns
     - 2.722 ns
     - 0.418 ns
   * - BHS select ``_24096_`` through all three gates
     - 1.46 ns
     - 2.060 ns
     - 0.380 ns
   * - ``cfg_data_ack`` (the register) to ``sg_data[14]`` over the 611 um
       leg (``data_ack_west``)
     - about 5 ns
     - 5.070 ns
     - 0.415 ns
   * - ``_31190_`` and ``net18806`` to ``core_rdata[1]``
     - 1.73 and 1.44 ns
     - 1.812 and 1.860 ns
     - 0.559 ns
   * - ``_23855_`` to the DATA_ACK register through the ``mux2_1``
     - 2.8 ns
     - 2.856 ns
     - 0.645 ns
   * - scan, ``irq_enable_q[0]`` to the register
     - about 0.19 ns hold
     - 5.178 ns
     - 0.205 ns
   * - registers of ``clknet_leaf_5_clock_tap_south_net_regs``
     - above 0.25 ns hold
     - 2.596 ns
     - 0.160 ns

The worst hold on the leaf, 0.160 ns, is the scan input of
``cfg_marker_int[7]``. The functional inputs of the leaf's four old registers
hold by 0.270 to 0.586 ns at fast, against 0.265 to 0.586 ns in release 1.1,
so the extra sink delays the leaf by a few picoseconds at most. No new path is within
1.8 ns of setup, so the change moves none of the block's worst paths.

The project's checks that ``make signoff`` runs after the command all ran
on R21's result. Every one passed but the floorplan check:

.. code-block:: text

   check_base_layers: PASS (10 base layers identical; metal and via layers changed: Metal1 8/0, Metal2 10/0,
       Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0)
   check_spares: PASS (40 groups, revision 0x0102)
   revision_sim: ID 0x52440102
   eco equivalence: PASS, 6892 registers matched, 22997 points proved
   eco equivalence: FAIL, 1 failures, 6892 registers matched, 22996 of 22997 points proved: u_regs.core_rdata[1]$_DFFE_PP_.cut_next
   check-eco-equiv-cases: the equivalence check fails on the change list without the read-back term
   SCAN SHIFT PASS: 8 chains, 6892 flops, 3019 shift cycles
   XCHECK PASS
   FAIL 6892 of 6891 scan flops are in the chains

The spare check lists the ten spares that the list uses, each with the net
on every pin, and no other change to a group. The base-layer check's own
cases and the ``ID`` read's bad case failed as they must. The hand-off views
were built from the released database, and each passed its check (the
standalone SDC of each corner within 5 ps of the flow, the LEF with nothing
on Metal1 to Metal3 in the keep-out).

The floorplan check counted every spare flop as outside the chains, so it
failed on the DATA_ACK register in ``chain_1``. That was a fault of the
check, not of the block: commit 7e1653c counts a spare flop whose ``SCE``
comes from ``scan_en`` with the chains, and the check then passed on R21's
database (``scan flops: 6892 in the chains, 39 spare flops outside them``,
``floorplan check: pass``). R21's ``make signoff`` itself ended with an
error because of it.

``runs/eco-12.png`` shows the change list's wires, drawn from the released
DEF over the keep-out (red outline) and the spare groups: the 611 um leg on
Metal4 from g25 in the south band to g17, west of the keep-out, and the
short nets in the south band and beside g21.

Release run
-----------

``signoff run signoff/ragwort_dis.toml --release`` from a checkout of
commit 7e1653c under the project's parent folder, on R21's build, gave
SIGNOFF PASS with 31 checks passed, the lock and the 19 recorded figures
among them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1856 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ragwort_dis: 31 passed; not applicable: rebuilt, levels, faults

Commit 7e1653c differs from R21's 4474632 in the floorplan check, the ECO
picture's scripts, the documents and the recorded figures, none of which is
an input of the released database. CI (``.ci/run`` with an empty HOME on a
clean clone) passed on commit 3bc1707.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 1.1)
     - R21 (release 1.2)
   * - setup WNS at slow (``tcp_tready`` to ``tcp_tdata[4]``)
     - +0.055 ns
     - +0.055 ns
   * - hold WNS at fast (functional and shift)
     - +0.031 ns
     - +0.031 ns
   * - hold WNS at slow
     - +0.191 ns
     - +0.191 ns
   * - setup WNS at typical
     - +1.507 ns
     - +1.507 ns
   * - timed endpoints
     - 33,441
     - 33,447
   * - port register skew, clk_core at slow
     - 0.267 ns
     - 0.267 ns
   * - clock slew at typical
     - 75.4 ps
     - 75.4 ps
   * - IR drop, VSS
     - 0.154% (1.85 mV)
     - 0.154% (1.85 mV)
   * - workload power
     - 58.45 mW
     - 58.46 mW
   * - placed cells, utilization
     - 48,860, 60.8%
     - 48,860, 60.8%
   * - cells added, moved, resized (command's count)
     - none
     - 2 (revision ties), 0, 0
   * - spares used
     - none
     - 10 (g25 six, g17 two, g21 two)
   * - nets routed again by the change
     - none
     - 34 (29 touched, 5 neighbours)
   * - layers changed
     - none
     - Metal1 to Metal5 and Via1 to Via4
   * - registers, synthesized cells
     - 6,891, 38,833
     - 6,892, 38,920
   * - partial replays in ``rtx_stress``
     - 209
     - 189 (the run now switches DATA_ACK)
   * - DRC, LVS
     - clean
     - clean

What failed or went unchecked
-----------------------------

- Metal density is not checked by the command, and the block has no fill,
  as in release 1.1.
- Power leaves out glitch power, because the workload's activity comes from
  a simulation without cell delays.
- R21's lock check had nothing to compare, because its build folder lies
  outside the project's parent folder. The release run compared it.
- R21 reused the base tree built from an empty folder at eaabb2c, with
  stamps and outputs equal to R19's. The change list, sign-off, views and
  checks ran at 4474632.
- The bench accepts either value of A on a PDU whose word 0 is built while
  a DATA_ACK write crosses the clock domains. The ``data_ack`` run hit that
  window twice, and the other runs did not, which is printed but not
  asserted.
- A DATA_ACK setting per connection is not built (ten spare flops and a
  ten-way mux). It is left for the next base-layer revision, as is the task
  context read path's cause, which needs wider channel mouths.
- The group delay cell and the constant 1 from a spare inverter (rows V4
  and V6) were not needed, so they are still untried.
- The spare ``inv_4`` on the long leg is there for its gate area alone. Its
  output is open.
- Mutants 27 and 29 still survive (28 of 30 caught).
