Read-data holds, split clock gates and the closing run (runs R11 to R13)
========================================================================

Run R10 stopped after its ECO rounds at -0.691 ns, with two read-path
placement fixes and the clock slew of the ``u_conn`` gated trees still to
be tried. The runs below were each built by ``make signoff`` from a clean
checkout, at 8 threads. The placement and clock tree trials beside them ran
at 4 threads on a copy of a run's floorplan.

Global route overflow from the held hold mux (runs R11 and R12)
---------------------------------------------------------------

R11 (commit abad686) was the first run with both read-path fixes of
``closure-6.rst``: the read strobes held at the mean of their held loads,
and the hold mux's second gate and its register held at the macro pins
(1,026 held cells). The clock tree was good (setup -0.046 ns, hold
+0.055 ns at slow and +0.039 ns at fast, worst port register 0.285 ns from
the mean), but global route overflowed:

.. code-block:: text

   Metal2          307702        163808           53.24%             1 /  3 / 1524
   Metal3          363221        243605           67.07%             4 /  1 / 665
   Metal4          437209        110591           25.29%             1 /  3 / 1173
   Metal5          480641        190962           39.73%             3 /  0 / 166
   Total          1588773        708966           44.62%             9 /  7 / 3528
   5_groute_before_repair, slow corner: setup WNS -3.049 ns, TNS -280.287 ns, hold WNS -1.129 ns

The overflowing gcells lie over and beside the task context macros (x = 100
to 1,000 um, y = 900 to 1,290 um) and at the top of bank 1. Of the 1,475
nets through them, 330 are outputs of held read-data registers and 106 are
inverters of those outputs, and the rest are mouth buffers, repair buffers
and tie cells pushed out of the saturated mouths. One bit of ``u_ctx1``
shows the cause:

.. code-block:: text

   ctx1_rdata[33]$_DFFE_PP_   (595, 1085)  held in the channel, Q -> _53514_ and _60834_ (1050, 919)
   _53514_ (inv_1)            (646,  926)  south of u_ctx1, drives _56518_ (u_seg) and _53516_
   _53516_ (o21ai_1)          (601, 1081)  the held hold mux, back in the channel

Synthesis shares one inverter of the register's output between the hold
mux and the segmenter's logic, and the placer put it beside that logic, so
each bit sent two nets through the channel mouths, where run R10 (register
left to the placer) sent one. R11 was stopped at global route.

Clock slew: a clock gate per side of bank 1 (run R12)
-----------------------------------------------------

R8's clock slew miss (287 ps at typical) was on the leaf nets of the ten
``u_conn`` datapath gates, each of which drives about 24 registers below
bank 1 and 24 up the east strip beside banks 1 and 0. The clock script now
splits such a gate: where at least 8 of its registers lie under a macro
below its lower edge and at least 8 lie above that edge, a second gate with
the same clock, enable and test enable takes the upper registers, and each
gate is placed beside its own group (commit 5d08240). It split exactly the
ten datapath gates:

.. code-block:: text

   clock gate u_conn.g_entry\[5\].u_gate_datapath.u_cell split at y = 948.8 um: 23 registers below, 25 above
   clock gates: 10 split at a macro's lower edge

On R11's placement, at the clock tree, typical corner, placement
parasitics (``flow/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - East region (2,737 sinks)
     - One gate (R11)
     - Split gates (R12)
   * - latest register arrival (ns)
     - 2.537
     - 2.075
   * - skew within the region (ns)
     - 0.860
     - 0.407
   * - worst clock slew (ps)
     - 165
     - 80

The other regions are unchanged. The sign-off command's equivalence and
structure checks pass on R12's clock tree netlist with the split gates
(``signoff run --only equiv,structure``, 6 of 6 and 7 of 7 items). R12
(commit 5d08240) still had the held hold mux and overflowed global route
alike (3,112 gcells), so it was stopped there too.

Back to the first gate (trials V1 and V2)
-----------------------------------------

Two placements were tried on R11's floorplan and judged by the congestion
map of the placed design (``make groute``):

- V1: the hold mux and its register back to the placer (the commit
  3c6c174 reverted), the strobe fix kept. No overflow on any layer.
- V2: everything held as in R11, and the shared inverter copied beside
  each register for its hold mux (197 copies). Global route was still in
  its overflow iterations (27 of 50) when it was stopped.

V1 went into the closing run (commit d2244ca). The hold mux fault of R10
(the first gate driving 0.25 pF to a second gate outside the channel) is
therefore back, and is left to repair and the ECO.

Run R13: the closing run at commit d2244ca
------------------------------------------

R13 has the strobe fix, the split clock gates and the read-data placement
of R10. It routed without overflow and with no router violation, and its
clock tree passed every clock item of sign-off for the first time:

.. list-table::
   :header-rows: 1

   * - Stage
     - R10 setup WNS, slow (ns)
     - R13 setup WNS, slow (ns)
     - R13 hold WNS, slow / fast (ns)
     - Overflow, R10 / R13
   * - clock tree
     - -0.007
     - +0.011
     - +0.062 / +0.033
     - not routed
   * - global route, before repair
     - -2.870
     - -1.846
     - -0.158 / -0.160
     - 0 / 0
   * - global route, after repair
     - -0.793
     - -0.964
     - +0.053 / +0.025
     - 0 / 0
   * - detailed route (``6_final``)
     - -1.719
     - -2.726
     - +0.096 / +0.005
     - 0 / 0
   * - ECO, last round
     - -0.691 (round 2)
     - -0.632 (round 3)
     - +0.127 / +0.032
     - 0 / 0

Its sign-off (``signoff run``, 40 checks) passed 26, among them equivalence,
the gate-level runs (24 of 24), hold at every corner, DRC, LVS, IR drop
(0.172%), routing and antennas. The clocks passed every item:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core: 0.26961 ns (at most 0.5), hs_data[10]$_DFFE_PP_/CLK at 2.492, mean 2.762
   slew/func/typ_1p20V_25C: 84.129 ps (at most 150), u_conn.g_entry[6].guard_q[8]$_DFF_P_/CLK; 0 of 6891 pins over

The command then failed the clock, capacitance and fanout rows of
``signoff/pending`` because nothing failed under them any more. What did
fail was setup (-0.632 ns, 6 of 15,518 endpoints, TNS -1.6 ns) and one
slew pin (bank 0 ``A_BIST_DIN[21]``, 0.607 ns against 0.595). Setup was
the hold mux fault again:

.. code-block:: text

   u_seg.u_ctx0.u_mem/A_DOUT[47]   5.451  7.766
   _53727_/Y (nand2_2, 0.342 pF)   1.229  8.995
   place19825/X (buf_1)            0.541  9.536
   _53728_/Y (o21ai_1, 0.104 pF)   0.617 10.154
   ctx0_rdata[47]$_DFFE_PP_/D             10.181   slack -0.672 (round 2)

The first gate drives 0.34 pF out of the channel to a hold mux and a
register that the placer put in the east region, about 900 um away. No
limit is broken, so the weak-driver step of the ECO did not act, and the
setup repair left the path.

ECO: long nets on failing paths
-------------------------------

The ECO's weak-driver step acts only on nets over a slew or capacitance
limit, and the setup repair, which judges new cells on estimated wires,
did not buffer the read-data gate. A new step walks every failing path at
slow and takes each driver of more than 60 fF: a smaller buffer becomes a
buf_8, any other cell gets a buf_8 beside it (commit 7fc63f2). One round
with it on R13's second-round database buffered 8 nets and gave setup
+0.046 ns, hold +0.032 ns at fast, with 3 slew and capacitance misses
(a buf_1 output buffer 700 um from its port, a buf_1 driving 1.2 mm past
the keep-out, and a memory test data pin at the far end of bank 0's
channel). Each of R13's rounds had likewise left one to three new misses
of 0.01 to 0.03 on nets rerouted in that round.

ECO: a buf_8 beside a weak driver, never a larger driver
--------------------------------------------------------

Two ways of ending those misses were tried on the same database:

- Nets within 10% of a limit taken as weak in the next round. OpenSTA has
  no margin on its limit report, so a design-wide limit (0.27 pF, and
  0.536 ns at macro pins) was set after the round's own reports. That
  listed 266 nets, and the round that swapped and buffered them gave setup
  +0.027 ns and three new misses, among them a buf_2 that drives 1.2 mm
  into a buffer just made a buf_8 (2.80 ns slew into it, 0.67 pF on it).
  Not kept.
- A weak driver keeps its size and gets a buf_8 beside it, or at the middle
  of its loads when it is already a buf_8 or larger (commit 7078b29). One
  round on the long-net round's database gave setup +0.037 ns, hold
  +0.032 ns at fast and no slew or capacitance miss. Kept.

Run R14: commit 7fc63f2 from a clean checkout
---------------------------------------------

R14 is R13 with the long-net step (its stages up to detailed routing
repeat R13's figures exactly). Its three ECO rounds, on the flow's own
extraction:

.. code-block:: text

   7_eco_1: setup -0.269 ns, hold 0.025 ns, 9 slew and capacitance misses
   7_eco_2: setup -0.259 ns, hold 0.032 ns, 0 slew and capacitance misses
   7_eco_3: setup -0.129 ns, hold 0.032 ns, 1 slew and capacitance misses

The flow's figure includes paths from ``scan_en`` into scan data inputs,
which sign-off holds at 0 in functional mode (``[[inserted]]``). The
sign-off of round 3 passed 26 checks, and every clock item again. It
missed setup by 3 ps at one endpoint and one capacitance pin:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.003137 ns (at least 0), u_rtx.finished[15]$_DFFE_PN0P_/Q
        to u_rtx.g_record[3].u_gate.u_cell/GATE; 1 of 15518 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output5914/X 306.9 fF (at most 300)

The other failures were rows of ``signoff/pending`` (port skew, clock slew,
slew, fanout) under which nothing failed any more. The capacitance pin is
the ``mbist_dout[62]`` output buffer, a buf_1 that global placement left
700 um from its port; the setup endpoint is the enable of a record clock
gate, whose clock arrives earlier than its registers'.

Run R15: commit 7078b29, the ECO again on R14's routed database
---------------------------------------------------------------

R15 is a clean checkout of commit 7078b29, whose stages up to detailed
routing have the same inputs as R14's, so its build folder took R14's
databases up to ``6_final`` and ``make signoff`` ran from the ECO onward
(the stamps compare the content of every input). Its rounds, on the flow's
extraction:

.. code-block:: text

   7_eco_1: setup -0.237 ns, hold 0.026 ns, 6 slew and capacitance misses
   7_eco_2: setup -0.233 ns, hold 0.032 ns, 1 slew and capacitance misses
   7_eco_3: setup -0.220 ns, hold 0.032 ns, 0 slew and capacitance misses

The -0.220 ns are the ``scan_en`` paths again. Sign-off found no slew,
capacitance or fanout pin over its limit in either mode at any corner, and
one endpoint under setup:

.. code-block:: text

   u_rtx.queue_slot[0]$_DFFE_PP_ -> ... -> _42546_/Y (nand2_2)  8.175
   _42560_/Y (o21ai_1, 54 fF, 0.84 ns slew)                      8.878
   u_rtx.g_record[3].u_gate.u_cell/GATE                          8.888   required 8.834, slack -0.053

The path runs through the slot table logic into the enable of a record
clock gate, whose clock pin sees the edge at 1.89 ns, about 0.9 ns before
the mean register (2.76 ns at slow in R14). Its
last stage drives 54 fF, just under the long-net step's 60 fF. R15's
sign-off started with an empty ``signoff/pending`` and ended
``SIGNOFF FAIL ... 28 passed; failed: slack``. Setup is now the one row of
the list, with R14's -0.003 ns at the same class of endpoint as its best
figure, and ``signoff run --only slack`` on R15's build then gives
``OPEN  slack  38 of 39 items passed``.

What is next
------------

- The enable paths of the record clock gates (``u_rtx.g_record``): the
  ECO's long-net threshold of 60 fF misses the last stage, and useful skew
  cannot delay a clock gate. A lower threshold for paths into a clock gate,
  or the enable registered one cycle earlier in the RTL, with a review row.
- The flow's setup figure should leave out the ``scan_en`` paths that
  sign-off holds at 0, so that the ECO judges its rounds as sign-off does.

Pictures
--------

``placement-7.png`` is the placement of R13 to R15 (their stages up to
placement are the same), with the units coloured: the descriptor queue
(``u_cmd``) in the west column beside the task context macros, much of
``u_conn`` in the west region, and the retransmit controller and framer
(``u_rtx``, ``u_frm``) in the centre-east region. ``route-7.png`` is R15's
routed layout, drawn from its GDS.
