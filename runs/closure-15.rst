Release 2.0 with its RTL repairs, trial T6 and record run R23
=============================================================

Seven faults were found in release 2.0's RTL after R22 had laid it out:
replays that lost the output to live chunks, a queued replay that counted
as started before the replay ahead had sent its last word, markers moved
in a replay after a ``CONN_CFG`` write, chunks with no idle cycle between
them, the reserved Target Transfer Tag on PDUs with A, fetch requests that
a reused task index made ambiguous, and a memory test write after a single
low cycle of ``mbist_en``. Review rows F1 to F7 give each with the bench run
that fails on the earlier RTL. The repairs change the base layers, so the
design was laid out again from ``rtl/`` in the same outline, floorplan and
flow, and signed off by a new record run.

Trial T6
--------

T6 ran ``make route`` in a scratch clone on the repaired RTL as it stood
before the memory test access was qualified at the macro group stage, that
is with ``mbist_en`` of the edge before ANDed into the input stage. It shows
where the repairs' logic stands in the layout before the record run:

.. code-block:: text

   5_groute_before_repair, slow corner: setup WNS -1.628 ns, TNS -178.951 ns, hold WNS 0.091 ns, TNS 0.000 ns
   5_groute, slow corner: setup WNS -0.093 ns, TNS -0.126 ns, hold WNS 0.140 ns, TNS 0.000 ns
   Total          1587269        643319           40.53%             0 /  0 /  0
   6_final, slow corner: setup WNS -0.024 ns, TNS -0.040 ns, hold WNS 0.099 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.235 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
   [INFO ANT-0002] Found 4 net violations.

The repairs add about 1,700 cells, most of them the descriptor queue's 256
flops of slot task numbers and their compare, and the design area rises
from 1,486,054 um2 in R22 to 1,516,234 um2 (62%). Global route has no
overflow, and detailed route ends with no violation. Two endpoints fail at
``6_final``:

.. code-block:: text

   u_rtx.request_slot[1] -> u_rbuf.u_bank0.u_mem A_ADDR[6]    -0.024 ns
   mbist_en (input port) -> u_mbist.access_q[4]               -0.014 ns

The first is the E0 to E1 replay address path, which the repair adds one
OR term to (``engine_free``). The second is the memory test's half-cycle
input budget with the new qualifying gate on it. The gate moved to the macro
group stage at commit e56e9bb, where ``enable_hold_q`` carries the same
condition one cycle later, so the port path is as it was in R22. T6 stopped
at ``6_final``. Its timing ECO was not run, because the record run R23 was
started from e56e9bb before T6 reached detailed route.
Record run R23
--------------

R23 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
e56e9bb into an empty build folder, at 8 threads, with the late-change
path beside the main sign-off run. Synthesis gives 39,645 cells with 7,192
flops (R22: 38,085 cells). The flow's own figures, slow corner unless
named:

.. code-block:: text

   5_groute_before_repair, slow corner: setup WNS -2.290 ns, TNS -197.699 ns, hold WNS 0.062 ns, TNS 0.000 ns
   5_groute, slow corner: setup WNS -0.118 ns, TNS -0.118 ns, hold WNS 0.178 ns, TNS 0.000 ns
   5_groute, fast corner: setup WNS 2.177 ns, TNS 0.000 ns, hold WNS 0.013 ns, TNS 0.000 ns
   Total          1587269        641698           40.43%             0 /  0 /  0
   6_final, slow corner: setup WNS -0.055 ns, TNS -0.089 ns, hold WNS 0.124 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.274 ns, TNS 0.000 ns, hold WNS 0.017 ns, TNS 0.000 ns

Global route has no overflow, and detailed route ends with no violation.
Antenna repair put in 85 diodes and left 5 nets for the ECO. The design
area is 1,513,451 um2 at ``6_final`` (62%). Three endpoints fail setup at
``6_final``, two data digest CRC bits from ``df_conn[3]`` (-0.055 and
-0.023 ns) and the replay address of bank 3 from ``u_rtx.queue_slot[1]``
(-0.011 ns). The first is the digest loop that the plan names as a hazard,
and none of the three passes through logic that the repairs added, apart
from the replay start's one OR term on the last.

The task context read path still meets setup at ``6_final`` with nothing
between the macro pin and its register. Worst path out of each macro, on
``6_final``'s extracted parasitics at slow with the clock tree propagated:

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst endpoint
     - Setup slack
   * - ``u_seg.u_ctx0.u_mem`` (task context, low word)
     - ``ctx0_rdata[26]``
     - +1.898 ns
   * - ``u_seg.u_ctx1.u_mem`` (task context, high word)
     - ``ctx1_rdata[35]``
     - +2.389 ns
   * - ``u_seg.u_burst.u_mem``
     - ``burst_rdata[3]``
     - +1.758 ns
   * - ``u_rbuf.u_bank0.u_mem`` to ``u_bank3``
     - ``bank_rdata[6]``, ``[74]``, ``[186]``, ``[214]``
     - +1.874, +2.249, +2.012, +1.748 ns

The timing ECO's first round repaired the three setup misses with the
edge and fanout repairs:

.. code-block:: text

   eco: 3 registers miss setup, 1 of them clocked later by buffers at their clock pins
   eco: 13 nets over or within 2% of their slew or capacitance limit, 13 buf_8 inserted, 0 not buffered
   eco: 22 nets over 60 fF or 0.4 ns on failing paths, 7 drivers made buf_8, 12 buf_8 inserted, 0 not buffered
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 105 cells new, moved or resized, 204 nets routed again
   7_eco_1: setup 0.112 ns, hold 0.027 ns, 1 slew and capacitance misses
   eco: 6 cells new, moved or resized, 12 nets routed again
   7_eco_2: setup 0.137 ns, hold 0.032 ns, 0 slew and capacitance misses
   eco: round 2 leaves nothing to repair

Against R22's 66 + 7 cells and 129 + 14 nets, this ECO changed 105 + 6
cells and 204 + 12 nets, and the router changed 239 other nets in its
first round. The worst path after it is the replay request to the queue
(``u_rtx.request_slot[1]`` to ``u_rtx.queue_slot[126]``, +0.137 ns).

Sign-off
--------

The sign-off command passed every check in 4,106 seconds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  slack        39 of 39 items passed, 184 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 3619 s
   PASS  power        4 of 4 items passed, 3658 s
   PASS  bench        16 of 16 items passed, 3665 s
   PASS  lvs          11 of 11 items passed, 3940 s
   PASS  gatesim      24 of 24 items passed, 4004 s
   PASS  ir           2 of 2 items passed, 4015 s
   PASS  mutants      2 of 2 items passed, 4087 s
   PASS  drc          3 of 3 items passed, 4106 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ragwort_dis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/slow_1p08V_125C   0.13681 ns, u_rtx.request_slot[1]$_DFFE_PN0P_/Q to u_rtx.queue_slot[126]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C    0.13429 ns, mb_ctx_bm[57]$_DFF_P_/Q to u_seg.u_ctx1.u_mem/A_BIST_BM[57]
   drop/VSS: 0.13342 % (at most 3), 1.6 mV at eco_drive26826 (1785.08, 967.982)
   drop/VDD: 0.17442 % (at most 3), 2.09 mV at clkbuf_5_4__f_clock_tap_west_north_upper_net (43.44, 1038.99)
   mutants: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table:: R22 and R23 at sign-off
   :header-rows: 1

   * - Figure
     - R22
     - R23
   * - Setup slack, slow
     - +0.105 ns
     - +0.137 ns
   * - Hold slack, fast
     - +0.031 ns
     - +0.032 ns
   * - Synthesized cells
     - 38,085
     - 39,645
   * - Cell area
     - 877,482 um2
     - 906,812 um2
   * - Wire length
     - 4,511,786 um
     - 4,700,077 um
   * - Power, ``workload`` at typical
     - 54.32 mW
     - 56.33 mW
   * - IR drop, worst rail
     - 0.204% (R22b)
     - 0.174%
   * - Port register skew, ``clk_core`` at slow
     - 0.303 ns
     - 0.204 ns
   * - Mutants caught
     - 28 of 30
     - 27 of 30

The new survivor, mutant 25, holds a lane enable of the record write
queue's last place at 1. No bench run now loads that place with a write of
one lane whose other lane must stay unwritten, because replays hold the
output and yield their first read to a live header's writes, so the queue
rarely fills (``README.md``, open items). Two mutants fell on the repairs'
own lines, the descriptor queue's port hold term and the host port's hold,
and both were caught.

The project's checks and the late change
----------------------------------------

After the command, ``make signoff`` built the hand-off views and ran the
project's checks on the released database. All passed:

.. code-block:: text

   utilization: 62.1% (cells 906812 um2, macros 608572 um2, core 2441021 um2)
   floorplan check: pass
   build/flow/7_eco.gds: no instance of RM_IHPSG13_1P_512x64_c2_bm_bist
   check_spares: PASS (40 groups, revision 0x0200)
   REVISION SIM PASS
   SCAN SHIFT PASS: 8 chains, 7192 flops, 3148 shift cycles
   XCHECK PASS

The bad cases of the revision read, the scan shift and the base-layer
check failed as they must. The late-change path ran beside the sign-off
command on a copy of R23's database:

.. code-block:: text

   functional eco: 1 nets touched, 0 left open, 0 spares used, no cell added or moved
   functional eco: 0 routing violations, 0 antenna violations
   check_base_layers: PASS (10 base layers identical; metal and via layers changed: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0)
   check_spares: PASS (40 groups, revision 0x0201)
   revision_sim: ID 0x52440201
   eco equivalence: PASS, 7192 registers matched, 23918 points proved
   SIGNOFF PASS ragwort_dis: 31 passed; not applicable: rebuilt, levels, faults
   late-change path: every step passed

``make signoff`` itself ended with ``Error 1`` at its last picture, the
router's congestion map, because this machine had no ``xvfb-run``:

.. code-block:: text

   timeout: failed to run command 'xvfb-run': No such file or directory
   make[1]: *** [flow/release.mk:126: build/flow/ragwort_dis_congestion.png] Error 1

The map is a picture, not a check. Debian's ``xvfb`` was installed and
``make congestion-image`` drew it from R23's global route (``congestion
image: 49686 gcells, 0 over 100%, busiest 100%``, ``congestion-15.png``).
The picture now runs on Qt's offscreen platform and needs no X server
(``closure-17.rst``). The whole run took 170 minutes: 82 to the GDS, 69 for
the sign-off command, 6 for the views and checks, and 13 more until the
late-change path, which ran beside them, had ended.

Release 2.0
-----------

``signoff run signoff/ragwort_dis.toml --release -j 8`` ran on R23's build
from a checkout of commit dd05d11 (tag ``v2.0``), whose design files are
e56e9bb's and whose ``runs/signoff.csv`` holds R23's figures. It took 72
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  bench        16 of 16 items passed, 4038 s
   PASS  gatesim      24 of 24 items passed, 4266 s
   PASS  mutants      2 of 2 items passed, 4329 s
           note: survivor 25 (all): rtl/rg_rtx.sv:479: u_rtx.record_entry[250] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)
           note: survivor 27 (all): rtl/rg_seg.sv:553: u_seg.pend_pdu_end is never reset
           note: survivor 29 (all): rtl/rg_rtx.sv:512: 'read_stage == READ_TUPLE' stuck at 0 ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ragwort_dis: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are R23's (setup +0.137 ns, hold +0.032 ns at fast, 56.33 mW,
replay latency 5 cycles, PDU interval 1,055 cycles), and the mutation check
caught 27 of 30 with the same three survivors. An earlier start of this run,
from a checkout with no lock beside it, reported the lock check as not
applicable and was stopped after 12 minutes; the run above compared the
lock.
