Fabric reset fault, read-data clock gates and the northern clock regions (runs C10 and R8)
=========================================================================================

Run R7 left an RTL fault found by the gate-level runs and four classes of
timing miss. These runs fix the fault first and then take the next step on
the clock tree and the ECO. Both start from synthesis, at 8 threads.

RTL fault: the held address phase
---------------------------------

In every gate-level run of R7 that starts its flops at 1 or at random,
``ahb_hreadyout`` stayed low through the first fabric reset. The AHB
slave's ``early_valid`` has no reset, holds while ``ahb_hready`` is low, and
on a bus with this one slave its own wait state is ``ahb_hready``, so a
power-up 1 held itself through the reset and was then served as a transfer
of unknown address. A real held phase is served at most two edges after it
was taken, so ``early_waited`` now drops one that has already waited an
edge in reset, and a power-up value is gone from the second edge of any
reset. The rule is in ``doc/interface.rst`` (``rst_fab_n`` low for at least
three ``clk_fab`` edges) and in row S7 of ``doc/design_review.rst``. The
``fabric_reset`` bench run gained a write taken at the first edge after a
release and cut by a new reset. That is the RTL way into the same state (a
held phase in a long reset), and on the old ``rg_regs_fab`` it fails:

.. code-block:: text

   test=fabric_reset  FAIL  BENCH FAIL: 84581300, core cycle 11278: ahb_hreadyout low during the fabric reset

With Verilator's flops started at 1 (``--x-initial unique``,
``+verilator+rand+reset+1``, assertions off), the ``fabric_reset``,
``registers`` and ``core_reset`` runs pass on the new RTL. The sign-off
command's gate-level check (``signoff run --only gatesim``, with flops
started in several states, among them all ones and two random seeds) then
passed all 12 runs on the synthesized netlist of the new RTL. Its 12 runs on
the routed netlist failed as before, because that netlist was still R7's.

C10: read-data registers behind a clock gate
--------------------------------------------

R7's worst path was ``A_DOUT[50]`` of ``u_ctx0`` through the two gates of the
read-data register's hold mux. C10 (commit fbf942e) loaded the 256x64
wrapper's read-data register through a clock gate instead, so that the
register takes ``A_DOUT`` directly and is the cell held at the pin. The
flow also applies the Liberty fanout limit of 8 in repair
(``set_max_fanout``), which ``repair_design`` had not applied unaided in R7.

.. code-block:: text

   5_groute_before_repair, slow corner: setup WNS -3.042 ns, hold WNS -1.749 ns
   5_groute_before_repair, fast corner: hold WNS -1.585 ns
   Total          1588773        669458           42.14%             6 /  2 / 275
   Error: route_global.tcl, 59 global route overflows after repair

The stage stopped with 275 overflowing gcells after repair, at both ends of
the task context channel. The cells in that channel (159 to 943 um, 1,068 to
1,168 um) after the tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area in the channel (um2)
     - Flops
     - Clock buffers
     - Other cells
   * - R7
     - 3,919
     - 9
     - 31
     - 252
   * - C10
     - 12,314
     - 128
     - 92
     - 81

The 128 read-data registers brought their scan chain, scan enable and
gated clock trees into the channel, as the two-deep hold mux did in C7. The
wrapper keeps R7's hold mux.

Hold after global route, in C10 as in R7, came from the clock tree. The
north region's sinks sit both below the north macro row and in the gap
column between the two macro pairs above it, so the tree builder's H-tree
spanned (553, 913) to (1003, 1283) um, over ``u_ctx1``. Its root buffer and
the tap ended up in the channel at (773, 1100) um, not at the tap's chosen
site below the macro (876, 936), and the trunk's last net routed round the
macro:

.. code-block:: text

   clock_trunk_0_17/X (sg13g2_buf_8)      0.425 pF             0.070 ns
   clock_tap_north/X (sg13g2_buf_16)                           1.022 ns  (fast)
   clkbuf_2_0_0_clock_tap_north_net/X     0.383 pF             0.078 ns
   clkbuf_5_2_0_clock_tap_north_net/X                          0.775 ns
   ck_ref[21]$_DFFE_PP_/CLK                                    3.162 ns  (fast, mean 1.42)

The sinks beside the north macros (the west and east mouth columns and the
gap) now form regions of their own, each tapped just below the macro row,
so no H-tree spans a macro. R7's database shows the same tap in the channel
at (788, 1100) um.

R8: the northern regions split, and the balance on free registers
-----------------------------------------------------------------

R8 runs from commit 818ba42: R7's wrapper, the ``early_waited`` fix, the
fanout limit, and the clock tree with the northern regions split. A first
tree with the split (commit d9f0846) balanced the trunks on each region's
mean arrival, gated registers included. In the east mouth column the gated
``u_conn`` registers come about 1 ns after the free ones, so that region read
3.16 ns, every other trunk was lengthened to match, and the column's own
free registers stood 0.78 ns before the port registers' mean
(``mb_bank_bm[59]``). The balance now reads free registers only, and that
run was stopped after its tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Region means after the balance (ns, slow)
     - Setup after the tree (ns)
     - Worst port register after the tree (ns, slow)
     - Global route before repair: setup / hold slow / hold fast (ns)
     - After repair: setup / hold slow / hold fast (ns)
     - Overflow before / after repair
   * - R7
     - not kept
     - -0.293
     - +0.424 (``u_conn.crc[310]``)
     - -2.886 / not kept / -0.921
     - -1.785 / not kept / -0.179
     - 0 / 0
   * - C10
     - 3.14 to 3.19
     - -0.338
     - +0.448 (``u_conn.crc[211]``)
     - -3.042 / -1.749 / -1.585
     - -0.487 / -0.987 (hold repair gave up) / not reached
     - 170 / 275
   * - R8
     - 2.52 to 2.59
     - -0.445
     - +0.800 (``u_conn.crc[137]``)
     - -1.910 / -0.285 / -0.250
     - -1.705 / -0.075 / -0.143
     - 0 / 0

With the split, hold after global route is within 0.3 ns before repair, and
the whole stage took 30 minutes (70 in C10, most of it hold repair). The
insertion delay fell by 0.6 ns, since no trunk is lengthened to a gated
mean any more. The price is that the gated registers now stand out: the
``u_conn`` datapath registers come 0.8 ns after the mean at slow, against
the port skew bar of 0.5.

The worst path after the stage is the task context read path again: the
``nand2_1`` at ``A_DOUT[56]`` drives 0.313 pF with a 2.93 ns slew to the
register. The ECO's first pass puts a ``buf_8`` beside such drivers.

Routing and the ECO (run R8)
----------------------------

Detailed routing ended with no violation in about 45 minutes, and the
flow's antenna pass took 50 nets to 3. Each ECO round now starts with
useful skew: a register that misses setup gets one or two ``buf_4`` at its
clock pin where the paths it launches and the hold at its inputs leave room,
and a port register stays within 0.3 ns of the mean. On R7's database, with
no reroute, that took the worst slack from -0.429 to -0.262 ns.

A second version of the round, with a clock step written against R7's
database (a ``buf_8`` among the sinks of a leaf net that routes round a
macro, and ``buf_16`` drivers below the clock gate of a late port
register), ran beside the first round from the same database. On R7 alone
it had cleared the clock slew (314 to 118 ps at typical) and the port skew
(1.080 to 0.433 ns at slow), but left hold misses, and so it did here:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS / TNS, slow (ns)
     - Hold WNS slow / fast (ns)
     - Slew and capacitance misses
   * - routed (``6_final``)
     - -2.533 / -138.8
     - -0.141 / -0.040
     - not counted
   * - round 1 (``7_eco_1``)
     - -1.258 / -29.7
     - +0.103 / +0.016
     - 11
   * - round 1 with the clock step (``7_eco_c1``)
     - -1.294
     - -0.290 (worst corner)
     - 18
   * - round 2 (``7_eco_2``, final)
     - -0.834 / -51.7
     - +0.094 / +0.021
     - 1

Round 1 used 213 useful-skew registers and 92 strong drivers. Its worst
path was the memory test enable: the fanout repair (the flow now applies
the fanout limit of 8) took a ``dlygate4sd3_1`` as the buffer for eight
loads, 2.35 ns of slew. The round now bars the delay cells from every repair
but hold, and round 2 ran with that change (so a clean ``make`` runs both
rounds with it, and its first round will differ from R8's). The clock step
is not in the flow.

What is left after round 2 is the logic from ``tcp_tready``: 20 levels to
``u_rtx.release_pending`` and to ``u_frm.sent_lanes``, after a 3.4 ns input
budget (-0.834 ns). The registers there already carry three useful-skew
buffers, and the reference register of the port budget (the register
nearest the mean arrival) is one of them.

Sign-off (run R8)
-----------------

``signoff run --record`` ran on R8's final database (36 minutes), and the
views were built beside it with their checks:

.. code-block:: text

   SIGNOFF FAIL ragwort_dis (not signed off): 25 passed; failed: gatesim;
   open: slack, clocks, electrical

   fail setup/func/slow_1p08V_125C: -0.61957 ns, tcp_tready to
        u_rtx.release_pending[22]$_DFFE_PN0P_/D; 104 of 15346 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_core: 1.1726 ns (at most 0.5),
        u_conn.crc[137]$_DFF_P_/CLK at 4.022, mean 2.85
   fail slew/func/typ_1p20V_25C: 286.94 ps (at most 150),
        u_conn.g_entry[5].guard_q[6]$_DFF_P_/CLK; 48 of 6810 pins over
   fail fanout/func/slow_1p08V_125C: 4 pins over; channel_buffer_221/X 32

The gate-level check passed all 24 runs. It is listed as failed only because
its pending row had nothing left to cover, and the row is removed. Hold is
met at every corner (+0.034 ns at fast), DRC and LVS are clean, IR drop is
0.157% (1.9 mV) at 59.0 mW, and the bench, coverage (98.9% of lines, 98.4% of
branches) and mutants (28 of 30, survivors 27 and 30 as before) passed. The
standalone SDC of each corner gives the flow's slack in OpenSTA within 5 ps
(slow -0.6195 ns, fast hold +0.0336 ns), and the LEF keeps Metal1 to Metal3
out of the keep-out.

Sign-off reads -0.620 ns where the flow's extraction read -0.834, on the
same ``tcp_tready`` paths.

What is left, and the next step for each:

- ``tcp_tready`` logic (-0.620 ns): the output handshake feeds 20 levels to
  the slot table and to the framer's per-connection counts. That needs a
  change in the RTL, such as registering the TCP engine's ready behind a
  skid stage, with the replay latency held at 5 cycles.
- ``u_conn`` gated trees (port skew 1.17 ns, clock slew 287 ps): their
  clock gates stand in bank 0's channel, and their leaves route round
  bank 1. Hanging each gate on an earlier tree net took the worst port
  register after the tree from +0.800 to +0.660 ns on R8's placement (branch
  ``gate-early``, not in R8); the ECO clock step cleared both misses on R7
  but left hold misses. A gate per side of the macro, or the gated registers
  kept out of the channel, is the structural fix.
- Fanout: the channel mouth buffers are held through repair, so the fanout
  limit never reaches them. They should be split by eight loads when they
  are placed.
