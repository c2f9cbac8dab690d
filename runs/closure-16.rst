Release 2.1 and record run R24
==============================

Release 2.1 mends one fault of release 2.0 (review row F8). A slot became
startable for a replay only when the record write tagged as the end of its
header record left the write queue, and BHS word 5 took that tag from the
header builder's ``HD_EN``, which is reloaded when the next PDU's header is
built. With ``tcp_tready`` held low, a PDU without a header digest could
have its BHS word 5 written after the next PDU's header (with a digest) was
built, so the slot never became startable, a replay of it held every live
chunk back, and the block stopped sending. The bench run
``header_record_wait`` shows it on the earlier RTL:

.. code-block:: text

   BENCH FAIL: 11512500, core cycle 1535: header record without a digest, next PDU with one: the replay of slot 0, accepted at edge 517, never started, and the last chunk ended at edge 582: cmd 0, host bursts 0, replay bursts 0, rtx 0, replay queue 0, connection 1 waits for data lane 14 of PDU 0 (11 lanes)

On the mended RTL the replay's first header word comes 2 edges after the
last word of the PDU ahead of it (edge 584) and the PDU's last chunk
follows at edge 604. The run's second case has the settings the other way
round and an old digest left in the slot. It passes on both RTLs, because a
replay reads the digest word only after the live header chunk that carries
the digest has ended, so it stays as a check of the digest's order only.

The mend samples ``HD_EN`` with BHS word 0, and the header builder now
loads the task index and DIF flag with its other fields, which adds 10
flops and 34 cells to synthesis (39,679 cells, R23 39,645). The new assertion
``pdu_fields_held`` was seen to fail on a scratch copy of the RTL that
loads a header while BHS word 0 is in the segmenter's output register:

.. code-block:: text

   [1489000] %Error: ragwort_dis.sv:324: Assertion failed in ragwort_dis_tb.dut.pdu_fields_held: 'assert' failed.

``ID`` reads ``0x52440201``. The change needs new base layers, so the block
was laid out again from ``rtl/`` in the same outline, floorplan and flow.
The worked late change of 2.0 no longer applies and is not run.

Record run R24
--------------

R24 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
716647c into an empty build folder, at 8 threads. The flow reached the GDS
in 68 minutes. Its own figures, slow corner unless named:

.. code-block:: text

   3_place, slow corner: setup WNS 0.020 ns
   4_cts, slow corner: setup WNS -0.053 ns, TNS -0.369 ns, hold WNS 0.151 ns, TNS 0.000 ns
   5_groute_before_repair, slow corner: setup WNS -2.211 ns, TNS -249.245 ns, hold WNS 0.012 ns, TNS 0.000 ns
   5_groute, slow corner: setup WNS -0.165 ns, TNS -0.780 ns, hold WNS 0.168 ns, TNS 0.000 ns
   Total          1587269        640451           40.35%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   6_final, slow corner: setup WNS -0.362 ns, TNS -0.618 ns, hold WNS 0.048 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.202 ns, TNS 0.000 ns, hold WNS 0.011 ns, TNS 0.000 ns

Global route has no overflow, and detailed route ends with no violation.
Antenna repair put in 84 diodes and left 5 nets for the ECO. The design
area is 1,516,367 um2 at ``6_final`` (62%). At ``5_groute`` the worst
endpoints are data digest CRC bits from ``df_conn[2]``, as in R23. At
``6_final`` four endpoints fail, all on the E0 to E1 replay address from
``u_rtx.queue_slot[2]`` to the address pins of banks 0 and 3:

.. code-block:: text

   u_rtx.queue_slot[2] -> u_rbuf.u_bank0.u_mem A_ADDR[5]   -0.362 ns
   u_rtx.queue_slot[2] -> u_rbuf.u_bank3.u_mem A_ADDR[3]   -0.138 ns
   u_rtx.queue_slot[2] -> u_rbuf.u_bank0.u_mem A_ADDR[4]   -0.103 ns
   u_rtx.queue_slot[2] -> u_rbuf.u_bank0.u_mem A_ADDR[0]   -0.015 ns

The worst path is slow at its drivers, not in its wire: the queue flop
(``sdfrbpq_1``) drives 99 fF with a 0.63 ns edge, a ``nor2_1`` gives a
0.80 ns edge and an ``o21ai_1`` 0.88 ns, before the channel buffer to
bank 0. These are the weak drivers that the timing ECO exists for, and its
first round repaired them:

.. code-block:: text

   eco: 2 registers miss setup, 0 of them clocked later by buffers at their clock pins
   eco: 18 nets over or within 2% of their slew or capacitance limit, 18 buf_8 inserted, 0 not buffered
   eco: 16 nets over 60 fF or 0.4 ns on failing paths, 10 drivers made buf_8, 5 buf_8 inserted, 0 not buffered
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 97 cells new, moved or resized, 202 nets routed again
   [INFO GRT-0015] Inserted 27 diodes.
   eco: 172 other nets changed by the router
   7_eco_1, slow corner: setup WNS 0.105 ns, TNS 0.000 ns, hold WNS 0.161 ns, TNS 0.000 ns
   7_eco_1, fast corner: setup WNS 2.118 ns, TNS 0.000 ns, hold WNS 0.036 ns, TNS 0.000 ns
   eco: round 1 leaves nothing to repair

The design area after the ECO is 1,518,127 um2 (62%).

The task context read path still meets setup at ``6_final`` with nothing
between the macro pin and its register. Worst path out of each macro, on
``6_final``'s extracted parasitics at slow with the clock tree propagated
(a ``find_timing_paths`` query from each macro's ``A_DOUT`` pins):

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst endpoint
     - Setup slack (R23)
   * - ``u_seg.u_ctx0.u_mem`` (task context, low word)
     - ``ctx0_rdata[48]``
     - +1.998 ns (+1.898 ns)
   * - ``u_seg.u_ctx1.u_mem`` (task context, high word)
     - ``ctx1_rdata[19]``
     - +2.345 ns (+2.389 ns)
   * - ``u_seg.u_burst.u_mem``
     - ``burst_rdata[16]``
     - +1.712 ns (+1.758 ns)
   * - ``u_rbuf.u_bank0.u_mem`` to ``u_bank3``
     - ``bank_rdata[12]``, ``[70]``, ``[131]``, ``[199]``
     - +1.870, +2.179, +1.920, +1.656 ns (+1.874, +2.249, +2.012, +1.748 ns)

Sign-off
--------

The sign-off command passed every check in 5,176 seconds (R23: 4,106),
with bench builds sharing the machine:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  slack        39 of 39 items passed, 111 s
   PASS  routing      6 of 6 items passed, 1586 s
   PASS  lvs          11 of 11 items passed, 3200 s
   PASS  power        4 of 4 items passed, 4323 s
   PASS  bench        16 of 16 items passed, 4355 s
   PASS  coverage     3 of 3 items passed, 4383 s
   PASS  gatesim      24 of 24 items passed, 4687 s
   PASS  ir           2 of 2 items passed, 4736 s
   PASS  mutants      2 of 2 items passed, 4858 s
   PASS  drc          3 of 3 items passed, 5176 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ragwort_dis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/slow_1p08V_125C   0.098044 ns (at least 0), cmd_valid to u_cmd.entry[3][93]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C    0.035507 ns (at least 0), mb_ctx_addr[7]$_DFF_P_/Q to u_seg.u_burst.u_mem/A_BIST_ADDR[7]
   drop/VSS   0.143 % (at most 3), 1.72 mV at clkbuf_5_10__f_clock_tap_west_north_upper_net (92.88, 982.41)
   drop/VDD   0.20117 % (at most 3), 2.41 mV at clkbuf_2_1_0_clock_tap_north_upper_net (959.477, 1039.95)
   mutants    90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)

The bench in this run is the one at 716647c, which does not yet hold
``header_record_wait``. The release run below has it.

.. list-table:: R23 and R24 at sign-off
   :header-rows: 1

   * - Figure
     - R23
     - R24
   * - Setup slack, slow
     - +0.137 ns
     - +0.098 ns
   * - Hold slack, fast
     - +0.032 ns
     - +0.036 ns
   * - Synthesized cells
     - 39,645
     - 39,679
   * - Cell area
     - 906,812 um2
     - 909,555 um2
   * - Wire length
     - 4,700,077 um
     - 4,689,386 um
   * - Power, ``workload`` at typical
     - 56.33 mW
     - 56.31 mW
   * - IR drop, worst rail
     - 0.174%
     - 0.201%
   * - Port register skew, ``clk_core`` at slow
     - 0.204 ns
     - 0.238 ns
   * - Mutants caught
     - 27 of 30
     - 27 of 30

The three survivors are those of R23 (25, 27 and 29), at the same lines
moved by the mend's four lines in ``rg_rtx.sv``.

The project's checks
--------------------

After the command, ``make signoff`` built the hand-off views and ran the
project's checks on the released database. All passed:

.. code-block:: text

   utilization: 62.2% (cells 909555 um2, macros 608572 um2, core 2441021 um2)
   floorplan check: pass
   build/flow/7_eco.gds: no instance of RM_IHPSG13_1P_512x64_c2_bm_bist
   check_spares: PASS (40 groups, revision 0x0201)
   revision_sim: ID 0x52440201
   REVISION SIM PASS
   SCAN SHIFT PASS: 8 chains, 7202 flops, 3148 shift cycles
   XCHECK PASS
   congestion image: 49686 gcells, 0 over 100%, busiest 100%

The bad cases of the revision read, the scan shift and the base-layer
check failed as they must, and the base-layer check passed the copy with
only a Metal2 wire and a via added. The worked late change of 2.0 was not
run, since its change list raises the revision to the value 2.1 already
has. ``make signoff`` ended with exit 0 after 172 minutes: 68 to the GDS,
86 for the sign-off command and 18 for the views, checks and pictures.
The pictures are ``route-16.png``, ``placement-16.png`` and
``congestion-16.png``.

Release 2.1
-----------

``signoff run signoff/ragwort_dis.toml --release -j 8`` ran on R24's build
from a checkout of commit 2cefc46 (tag ``v2.1``), whose design files are
716647c's and whose ``runs/signoff.csv`` holds R24's figures. Its bench
holds ``header_record_wait``. It took 85 minutes, with CI sharing the
machine for its first 31:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 787 s
   PASS  bench        16 of 16 items passed, 4808 s
   PASS  drc          3 of 3 items passed, 5000 s
   PASS  gatesim      24 of 24 items passed, 5002 s
   PASS  mutants      2 of 2 items passed, 5092 s
           note: survivor 25 (all): rtl/rg_rtx.sv:483: u_rtx.record_entry[250] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)
           note: survivor 27 (all): rtl/rg_seg.sv:553: u_seg.pend_pdu_end is never reset
           note: survivor 29 (all): rtl/rg_rtx.sv:516: 'read_stage == READ_TUPLE' stuck at 0 ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ragwort_dis: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are R24's (setup +0.098 ns, hold +0.036 ns at fast, 56.31 mW,
replay latency 5 cycles, PDU interval 1,055 cycles), and the mutation
check caught 27 of 30 with the same three survivors. In its
``replay_latency`` run the new test printed, for its first case:

.. code-block:: text

   header record without a digest, next PDU with one: tcp_tready low from edge 22013, X's first word at edge 22247, low again to edge 22287, Y's first host word at edge 22016, X's header chunk ended at edge 22293, Y sent from edge 22295 to 22366, replay of slot 0 accepted at edge 22301, first header word at edge 22368, X's last chunk ended at edge 22388
