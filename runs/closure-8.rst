The last setup miss and the ECO's own figures (trials T1 to T3, run R16)
=========================================================================

Run R15 missed setup at slow by 0.053 ns at one endpoint and passed every
other check. Its databases up to detailed routing are the same as R14's,
which came from a clean checkout, so the trials below each took a copy of
R15's ``6_final`` and ran only the changed ECO rounds (``flow/eco.sh``, 8
threads). A clean run at the same commit repeats a trial exactly: the
``6_final`` of a clean build at ad406bb was byte for byte R15's, and the
first ECO round of a clean build at 7795642 printed T2's figures.

The miss in R15
---------------

.. code-block:: text

   u_rtx.queue_slot[0]$_DFFE_PP_/CLK        2.839   launch, east tap
   ...                                              slot table, pop_start, read_bank, record_pop
   _36273_/Y (sg13g2_nor4_2)   47 fF  0.674  0.590   5.161
   _42560_/Y (sg13g2_o21ai_1)  54 fF  0.838  0.702   8.878
   u_rtx.g_record[3].u_gate.u_cell/GATE              8.887
   clock at the gate 9.394, setup time 0.365       -0.053 slack (VIOLATED)

The enable of the record clock gate runs from the replay queue's head
through the slot table and the bank arbitration, and the gate is clocked
0.95 ns before its launch register. Two small gates on the path drive under
60 fF, so the ECO's long-net step left them, but their edges of 0.67 and
0.84 ns cost about 1.3 ns, and the slow edge at the gate raised its setup
time to 0.365 ns. The ECO also judged each round with ``scan_en`` free, so
its worst figure (-0.220 ns) was a scan enable path to an SCE pin, which
sign-off holds at 0 in functional mode, and the repair spent its effort
there.

Fixes, each found by a trial
----------------------------

- ad406bb: setup is repaired and judged with ``scan_en`` and ``scan_mode``
  at 0, hold is still repaired with them free, and on every path within
  0.05 ns of failing a driver with an edge slower than 0.4 ns gets a buf_8
  like a driver of more than 60 fF.
- T1 (ad406bb) showed two faults of the ECO's own figures. The round's
  closing setup figure was taken after the shift view was restored
  (-0.648 ns against -0.057 ns functional). The second round's first report
  gave -0.301 ns at ``u_cmd.entry[0][46]`` from ``cmd_valid``, because the
  port delays count from the register nearest the mean clock arrival, which
  the sign-off helper chooses when the constraints are read, and the ECO
  read them before the wires. It chose ``u_seg.u_ctx0.read_done``, which the
  first round's useful skew had delayed by two buffers (3.127 ns against a
  mean of 2.84 ns). Sign-off reads the parasitics first. Fixed in e76befa:
  the ECO reads the parasitics before the constraints, the useful skew
  leaves the chosen registers alone, and the closing figure is functional.
- T2 (e76befa) ended round 2 at +0.032 ns with one macro input 0.03 ns over
  its slew limit, and round 3 at +0.023 ns with nothing left, but the
  choice of the best round kept round 2 for its 9 ps. Fixed in 7795642: a
  round that meets hold and leaves nothing beats one that leaves a miss.
- The sign-off check on T2's round 3 passed slack (39 of 39 items) and
  failed capacitance at ``place21702/X``, 300.13 fF against 300, which the
  flow had counted as clean. ``report_check_types -violators`` leaves out an
  overshoot inside its rounding, while the full report shows it. Fixed in
  e6ae1a9: the ECO reads each pin's slew and capacitance limit (pin, bus or
  the file's default) from the cell and macro Liberty files, counts a
  round's misses against them exactly, and buffers every net within 2% of a
  limit. Tie cell outputs are constant and left out.

.. list-table:: ECO rounds on R15's ``6_final`` (flow figures, slow setup;
   hold is the worse of slow and fast; misses are slew and capacitance pins)
   :header-rows: 1

   * - Round
     - R15 (7078b29)
     - T2 (e76befa)
     - T3 (e6ae1a9)
   * - before
     - -2.726 (scan free)
     - -2.726
     - -2.726
   * - 1
     - -0.237, +0.026, 6
     - -0.045, -0.008, 6
     - -0.230, +0.030, 4
   * - 2
     - -0.233, +0.032, 1
     - +0.032, +0.026, 1
     - +0.031, +0.027, 1
   * - 3
     - -0.220, +0.032, 0
     - +0.023, +0.032, 0
     - +0.050, +0.030, 0
   * - kept
     - round 3
     - round 2 (old rule)
     - round 3

Sign-off's timing, electrical and clock checks on T3's round 3
(``signoff run --only slack,electrical,clocks``) all passed: 39 of 39, 19
of 19 and 16 of 16 items, setup +0.050 ns and hold +0.030 ns.

Each round still routes again about 2,600 nets whose wires end in a bare
stub (the detailed router stops on them when it reads them back), and that
churn moves a few marginal nets over a limit in every round: T3's round 1
left ``ctx1_rdata[18]`` at -0.230 ns, its first gate a nand2_1 driving
213 fF out of the task context channel, which round 2 buffered. The rounds
converge because each fixes what the one before left, not because the
churn is gone.

Run R16
-------

R16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
e6ae1a9 into an empty build folder, at 8 threads. Its ``6_final`` is byte
for byte that of R14 and R15, and its ECO rounds printed T3's figures
(-0.230, +0.031 and +0.050 ns, round 3 kept). The sign-off command gave
SIGNOFF PASS, and the project's own checks on the result passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS ragwort_dis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan check: pass
   SCAN SHIFT PASS: 8 chains, 6891 flops, 3019 shift cycles
   XCHECK PASS

.. list-table:: Sign-off figures, R15 and R16
   :header-rows: 1

   * - Figure
     - R15 (7078b29)
     - R16 (e6ae1a9)
   * - setup WNS at slow (ns)
     - -0.053 (1 endpoint)
     - +0.050
   * - hold WNS, worst corner (ns)
     - +0.032 (fast)
     - +0.030 (fast)
   * - slew and capacitance pins over
     - 0
     - 0
   * - port register skew, core clock, slow (ns)
     - 0.274
     - 0.269 (``hs_data[10]``)
   * - clock slew at typical (ps)
     - 84
     - 88
   * - static IR drop
     - 0.172%
     - 0.172% (2.06 mV)
   * - workload power (mW)
     - 58.6
     - 58.1
   * - wire length (m)
     - 4.617
     - 4.610
   * - router and DRC violations
     - 0, clean
     - 0, clean

The hand-off views were built from R16 by the same command, and each passed
its check: the SDC of every corner reads alone in OpenSTA with the netlist
and SPEF and gives the flow's slack within 5 ps (slow: setup +0.0501 ns,
hold +0.1128 ns), and the LEF holds nothing on Metal1 to Metal3 in the
keep-out.

.. figure:: route-8.png

   Run R16, routed (GDS).

The placement is R14's, since the databases up to detailed routing are the
same, and its picture is ``placement-8.png``.

Two clean runs were started before R16 and stopped before their ECO had
decided anything, when the trials found the faults above (at ad406bb and
7795642). The bench gained a directed case for mutant 25 after R16's
checkout, so R16's own mutation check caught 27 of 30; the release run
below repeats it with that case.

Release 1.0
-----------

``signoff run signoff/ragwort_dis.toml --release`` ran on R16's build from a
checkout of commit 080f2fd (tag ``v1.0``), whose RTL, constraints and flow
are e6ae1a9's and whose bench has the mutant 25 case:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 27 (all): rtl/rg_seg.sv:536: u_seg.pend_pdu_end is never reset
           note: survivor 29 (all): rtl/rg_rtx.sv:496: 'read_stage == READ_TUPLE' stuck at 0 ...
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ragwort_dis: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are R16's (setup +0.050 ns, hold +0.030 ns), the bench and
gate-level runs passed with the new case (16 of 16 and 24 of 24 items), and
the mutation check caught 28 of 30 (93%), with mutant 28 set aside.
