Release 2.0, record run R22
===========================

R22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
046277d into an empty build folder, at 8 threads. It built release 2.0 from
``rtl/`` to GDS, ran the sign-off command, the hand-off views, the project's
checks and the late-change path. Every part passed except the command's IR
drop check, which stopped on two feed points of the configuration that
2.0's power grid no longer has. The sign-off verdict is therefore FAIL, and
release 2.0 is not signed off. The feed points are corrected at commit
8df6227, where the IR drop check passes on R22's database, and the record
run has to be made again at a commit that carries the correction.

The flow
--------

Synthesis to global route took 21 minutes, detailed route 35, the timing
ECO's two rounds 50 and the sign-off command 76. The flow's own figures, slow corner unless named, on the
per-layer RC estimate before detailed route and on extracted parasitics
after it:

.. code-block:: text

   5_groute_before_repair, slow corner: setup WNS -1.620 ns, TNS -127.848 ns, hold WNS 0.148 ns, TNS 0.000 ns
   5_groute, slow corner: setup WNS 0.006 ns, TNS 0.000 ns, hold WNS 0.154 ns, TNS 0.000 ns
   5_groute, fast corner: setup WNS 2.157 ns, TNS 0.000 ns, hold WNS 0.046 ns, TNS 0.000 ns
   Total          1587269        616080           38.81%             0 /  0 /  0
   6_final, slow corner: setup WNS 0.144 ns, TNS 0.000 ns, hold WNS 0.112 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.221 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns

These equal trial T5's, which ran the same flow from commit 417d679. At
``6_final`` no endpoint fails setup or hold, and the router ends with no
violation. Antenna repair in the route stage put in 82 diodes for 51 nets,
and 5 nets were left for the ECO.

The task context read path meets setup at ``6_final`` with nothing between
the macro pin and its register. The worst path out of each macro, timed on
``6_final``'s extracted parasitics at slow:

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst endpoint
     - Setup slack
   * - ``u_seg.u_ctx0.u_mem`` (task context, low word)
     - ``ctx0_rdata[33]``
     - +1.904 ns
   * - ``u_seg.u_ctx1.u_mem`` (task context, high word)
     - ``ctx1_rdata[12]``
     - +2.237 ns
   * - ``u_seg.u_burst.u_mem``
     - ``burst_rdata[7]``
     - +1.923 ns
   * - ``u_rbuf.u_bank0.u_mem`` to ``u_bank3``
     - ``bank_rdata[58]``, ``[74]``, ``[164]``, ``[199]``
     - +1.886, +2.175, +1.875, +1.615 ns

In R21 the same path missed by 1.687 ns at ``6_final``.

The timing ECO
--------------

Nothing failed setup at ``6_final``, so the ECO repaired only edges,
fanout, hold and the antenna nets left by the route stage:

.. code-block:: text

   eco: 11 nets over or within 2% of their slew or capacitance limit, 11 buf_8 inserted, 0 not buffered
   [INFO RSZ-0034] Found 93 slew violations.
   [INFO RSZ-0035] Found 14 fanout violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 66 cells new, moved or resized, 129 nets routed again
   7_eco_1: setup 0.161 ns, hold 0.016 ns, 2 slew and capacitance misses
   eco: 7 cells new, moved or resized, 14 nets routed again
   7_eco_2: setup 0.105 ns, hold 0.031 ns, 0 slew and capacitance misses
   eco: round 2 leaves nothing to repair

The first round's 93 slew misses are against the flow's 1.5 ns edge limit
less the 20% margin that ``repair_design`` is given, on the extracted
wires. The ECO's own step for sign-off misses reads the kit's limits, and
found 11 nets within 2% of them. The router changed 167
other nets in the first round and 44 in the second. Setup fell from
+0.161 ns to +0.105 ns in the second round on the same path, from
``cfg_marker_int[9]`` to the marker counter ``u_frm.g_mark[0].left[15]``.
The inverter ``_31460_`` near its start drives 171 fF with a 0.54 ns edge
at ``6_final``. Its net was routed again and came out at 177 fF, and the
longer edge carries through the next stages (+0.040 ns at the endpoint).
Against R21's ECO of 874 + 17 cells and 1,515 + 31 nets, this one is
66 + 7 cells and 129 + 14 nets.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  slack        39 of 39 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 1420 s
   PASS  routing      6 of 6 items passed, 2263 s
   PASS  lvs          11 of 11 items passed, 2495 s
   PASS  power        4 of 4 items passed, 4037 s
   PASS  gatesim      24 of 24 items passed, 4156 s
   ERROR ir           1 of 2 items passed, 4191 s
           error drop/VSS: power.sources: ['TopMetal1', 965.9, 1175.0] lies on no wire of VSS
   PASS  mutants      2 of 2 items passed, 4303 s
   PASS  drc          3 of 3 items passed, 4545 s
   SIGNOFF FAIL ragwort_dis (not signed off): 28 passed; failed: ir; not applicable: frozen, rebuilt, levels, faults, record

The feed points in ``signoff/ragwort_dis.power.toml`` are written by
``make power-sources`` from the floorplan, and they were last written at
commit 3de59fb, before the 2.0 floorplan. That grid had a short VSS stripe
piece on TopMetal1 at x = 965.9 um, which carried the two points at
y = 1025 and 1175 um, over the gap between the north macro pairs. 2.0's
grid has no VSS stripe on TopMetal1 between x = 940.96 and 1016.56 um, so
the two points stood on nothing. Nothing in CI compared the file with the
floorplan.

Commit 8df6227 writes the points again from 2.0's floorplan. The file loses
those two points (VSS 208, VDD 225) and is otherwise unchanged. The commit
also adds ``make check-power-sources`` to ``make checks``, so CI now
compares the file with the floorplan and fails on any difference. Its bad
case adds the stale point back. With the corrected file, ``signoff run
--only ir`` on R22's database passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1378 s
           note: static, with ideal supplies: VSS at the 208 points of power.sources; VDD at the 225 points of power.sources

   drop/VSS: 0.18967 % (at most 3), 2.28 mV at ANTENNA_219 (95.28, 1035.72)
   drop/VDD: 0.20392 % (at most 3), 2.45 mV at clkbuf_2_3_0_clock_tap_north_upper_net (958.517, 1197.81)

With ``--record``, the command wrote its 17 figures to
``runs/signoff.csv`` although the run failed. They describe R22's database
and are committed with this record.

Sign-off again on R22's database (R22b)
---------------------------------------

R22b is ``make signoff`` (without ``--record``) in a clean clone of commit
8a512f8, which carries the corrected feed points and runs the late-change
path beside the main sign-off run. Its build folder held a copy of R22's
``build/flow`` and nothing else. The flow's stamps, which compare the
content of each stage's inputs, found every stage up to date, so nothing
was built again and the command judged R22's database:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4844 s
           note: static, with ideal supplies: VSS at the 208 points of power.sources; VDD at the 225 points of power.sources
   PASS  drc          3 of 3 items passed, 5294 s
   PASS  mutants      2 of 2 items passed, 5456 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ragwort_dis: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with R22's ``runs/signoff.csv`` and
found all 19 within their bounds. R22b is not a record run, because it
reused R22's routed database instead of building from an empty folder, so
it does not sign release 2.0 off. It shows that R22's database passes every
check of the command once the feed points are right. The run took 91
minutes with CI and the late-change path on the machine at the same time,
against 76 for R22's.

The late-change path ran beside the main sign-off run. Its functional ECO
and checks gave the same lines as in R22 below, and the copy's own sign-off
passed with its ``[frozen]`` table:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 368 s
   PASS  ir           2 of 2 items passed, 5111 s
   PASS  drc          3 of 3 items passed, 5238 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ragwort_dis: 31 passed; not applicable: rebuilt, levels, faults

   cells_added | 1 (at most 1)
   cells_moved | 0 (at most 0)
   cells_resized | 0 (at most 0)
   base_layers | 0 changes
   placement | 0 changes
   clock_tree | 0 changes

The one added cell is the tie cell that takes over the revision bit's net,
as the configuration explains.

R22b's ``make signoff`` ended with no error. The views, the project's checks
on the released database and the base-layer check's own cases passed as in
R22, and the late-change path printed ``late-change path: every step
passed``. With the late-change path beside the main run, the part after the
flow took 2 hours on the shared machine, where R22's took 76 minutes for the
main run and about 29 more before its late change's own sign-off began.

The project's checks
--------------------

Every check that ``make signoff`` runs after the command passed on R22's
result, and each bad case failed as it must:

.. code-block:: text

   views: ragwort_dis.lef has MACRO ragwort_dis, 1968 x 1312 um, 762 pins on their own layers, nothing on Metal1 to Metal3 in the keep-out
   views: ragwort_dis_slow_1p08V_125C.sdc reads alone in OpenSTA with ragwort_dis.v and its SPEF; setup WNS 0.1050, hold WNS 0.1263 ns, within 5 ps of the flow
   views: ragwort_dis_fast_1p32V_m40C.sdc reads alone in OpenSTA with ragwort_dis.v and its SPEF; setup WNS 2.2502, hold WNS 0.0306 ns, within 5 ps of the flow
   scan flops: 6903 in the chains, 40 spare flops outside them
   floorplan check: pass
   build/flow/7_eco.gds: no instance of RM_IHPSG13_1P_512x64_c2_bm_bist
   check_spares: PASS (40 groups, revision 0x0200)
   revision_sim: ID 0x52440200
   SCAN SHIFT PASS: 8 chains, 6903 flops, 3022 shift cycles
   XCHECK PASS
   congestion image: 49686 gcells, 0 over 100%, busiest 100%

The late change on a copy of R22's database, the revision bump to
``0x0201``:

.. code-block:: text

   functional eco: 1 nets touched, 0 left open, 0 spares used, no cell added or moved
   functional eco: 2 nets routed again, 1 of them not touched by the list
   functional eco: setup 0.105 ns at slow, hold 0.126 ns at slow and 0.031 ns at fast
   check_base_layers: PASS (10 base layers identical; metal and via layers changed: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0)
   check_spares: PASS (40 groups, revision 0x0201)
   revision_sim: ID 0x52440201
   eco equivalence: PASS, 6903 registers matched, 23051 points proved
   eco equivalence: FAIL, 1 failures, 6903 registers matched, 23050 of 23051 points proved: u_regs.core_rdata[0]$_DFFE_PP_.cut_next
   check-eco-equiv-cases: the equivalence check fails on the netlist without the change

The copy's own sign-off (``make eco-signoff``) read the same stale feed
points as the release, so it could not pass on R22's checkout. It was
stopped, and it ran again in R22b above.

.. image:: placement-14.png

The placement of R22. The read-data registers stand along each macro's pin
edge, and the channels keep their mouths open.

.. image:: congestion-14.png

The router's congestion map of R22's repaired global route (blue empty,
green half, yellow 80%, red full; the macros and the keep-out's lower
layers count as full). No gcell is over its capacity.

.. image:: route-14.png

The routed layout of R22 after its timing ECO (``7_eco.gds``).

Before and after
----------------

R21 is release 1.2's record run, on release 1.1's base layers (R19), so its
``5_groute`` and ``6_final`` figures are R19's. R22's sign-off figures come
from its run of the command, and its IR drop from the run with the
corrected feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (release 1.2)
     - R22 (release 2.0)
   * - setup WNS / TNS at ``5_groute``, slow (flow)
     - -0.859 / -4.1 ns
     - +0.006 / 0 ns
   * - setup WNS / TNS at ``6_final``, slow (flow)
     - -1.687 / -105.6 ns
     - +0.144 / 0 ns
   * - hold WNS at ``6_final``, slow and fast (flow)
     - +0.027 and -0.012 ns
     - +0.112 and +0.010 ns
   * - timing ECO, cells and nets per round
     - 874 and 1,515, then 17 and 31
     - 66 and 129, then 7 and 14
   * - setup WNS at slow, typical, fast (sign-off, functional)
     - +0.055, +1.507, not recorded
     - +0.105, +1.577, +2.250 ns
   * - hold WNS at slow, typical, fast (sign-off, functional)
     - +0.191, not recorded, +0.031 ns
     - +0.126, +0.062, +0.031 ns
   * - hold WNS at slow, typical, fast (sign-off, shift)
     - not recorded
     - +0.172, +0.100, +0.048 ns
   * - worst setup path (sign-off)
     - ``tcp_tready`` to ``tcp_tdata[4]``
     - ``cfg_marker_int[9]`` to ``u_frm.g_mark[0].left[15]``
   * - port register skew, ``clk_core`` at slow
     - 0.267 ns
     - 0.303 ns (limit 0.5)
   * - clock tree skew (command's figure)
     - not recorded
     - 0.866 ns
   * - clock slew at typical
     - 75.4 ps
     - 72.1 ps
   * - IR drop, VSS and VDD
     - 0.154% (1.85 mV), not recorded
     - 0.190% (2.28 mV), 0.204% (2.45 mV)
   * - workload power at typical
     - 58.46 mW
     - 54.32 mW (clock 21.97 mW)
   * - synthesized cells, registers
     - 38,920, 6,892
     - 38,085, 6,903
   * - placed cells, cell area, utilization
     - 48,860, 875,089 um2, 60.8%
     - 48,336, 877,482 um2, 60.9%
   * - wire length
     - 4,596,120 um
     - 4,511,786 um
   * - spare groups, used
     - 40, 10 used by the DataACK change
     - 40, all intact (revision 0x0200)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - IR drop check
     - pass
     - failed on two stale feed points; passes with the corrected file

Power fell by 4.1 mW. The read-data registers now hold their data under a
clock gate, where they had a hold mux with a free-running clock.

What failed or went unchecked
-----------------------------

- R22's sign-off verdict is FAIL, on the IR drop check's two stale feed
  points. R22b passed every check on R22's database with the corrected
  file, but it reused that database, so it is not a record run. Release
  2.0 is not signed off, and it has no release run.
- R22's own ``make eco-signoff`` read the stale feed points as well. It was
  stopped after 3 minutes, with ``check-base-layers-cases`` still to come,
  and both ran again in R22b.
- The setup loss of the ECO's second round (0.04 ns) was traced to one
  rerouted net only. The weak inverter at the start of that path was left
  by the flow's repair, which met timing without it.
- Power leaves out glitch power, and metal density is not checked, as in
  release 1.2.
- Mutants 27 and 29 still survive (28 of 30 caught).
