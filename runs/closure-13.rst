Release 2.0: the task context read path and the estimate (trials T1 to T5)
==========================================================================

Release 2.0 is new base layers. The trials below took the design from
release 1.2's floorplan to the 2.0 floorplan and flow, judged at placement
and global route before any detailed route. Each ran from an empty build
folder at 8 threads, T1 to T4 in a copy of the working tree, T5 as ``make
signoff`` from a clean clone of commit 417d679. The reference is run R21
(release 1.2's base layers): 5_groute -0.859 ns, 6_final -1.687 ns and TNS
-105.6 ns, and an ECO of 874 + 17 cells and 1,515 + 31 nets.

T1: the high word out of the channel, gated read registers
----------------------------------------------------------

T1 is commit e26e705 with two changes: ``u_ctx1`` placed R0, pins down,
and every SRAM wrapper's read-data register clock gated with D straight
from ``A_DOUT`` (commit 8a2def8). Its first floorplan stopped:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (903.440um, 976.130um) - (973.520um, 978.130um), layer: Metal5.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The gap between the macro pairs had narrowed to 70 um, and the Metal5 logic
strap pieces there crossed no TopMetal1 stripe (75.6 um pitch). Pieces
shorter than the pitch are now left out (commit 7f5a059). With that, and
the corrected wire estimate of the next section, T1 placed all 416
read-data registers at their pins and global route had no overflow, where
R17, S10 and S11 had 3,103, 3,237 and 890 with the registers at the pins:

.. code-block:: text

   mouths: west 88.8 um for 140 nets, gap 90.4 um for 141 nets, east 179.5 um for 283 nets (3.98 tracks per um available)
   read-data registers: 416 cells held at their macro pins
   Metal2          307637        139692           45.41%             0 /  0 /  0
   Metal3          362508        200451           55.30%             0 /  0 /  0
   Total          1587269        584233           36.81%             0 /  0 /  0
   5_groute, slow corner: setup WNS -0.405 ns, TNS -3.170 ns, hold WNS 0.199 ns, TNS 0.000 ns

Three faults showed at T1's global route:

- The worst path (``ctx0_rdata[54]`` to ``u_seg.tk_last_word[5]``) ran
  through a run of over 40 ``buf_1`` rebuffer cells that the setup repair at
  global route had strung and left. Runs are now removed there as after the
  tree's repair.
- ``lv_ready`` to the ``u_conn`` clock gates' enables missed by 0.40 ns on a
  ``nor2_1`` with a 1.96 ns edge, which the kit's 2.5 ns limit allows and
  setup repair did not take up. The flow now repairs every edge to 1.5 ns.
- The read registers' clocks were far apart (bank 3 at 1.49 ns, the low
  context word at 3.39 ns, the mean 2.62 ns), because the trunk balance
  left out registers below a clock gate, and each channel now holds only
  its read gate (review row B1).

The estimate
------------

The drop of R21 from global route to detailed route was traced on R21's
databases (the plan's section "Why slack dropped from global route to
detailed route"): the platform's estimate gives Metal5 0.086 fF/um against
the extraction's 0.196, and the 20 worst ``6_final`` paths lost 30.9 of
their 32.6 ns to load capacitance, none to detours or cell changes. With
the fitted values for each corner, R21's global route estimates WNS -1.800
ns against the extracted -1.687, and the 20 paths come within 0.19 ns of
their extracted slack on average (1.63 ns before). The fitted values are in
``read_constraints`` from commit 8e87c3c on, for clock nets as well from
503e067.

T2 to T4: the corrected flow to detailed route
----------------------------------------------

T2 has the edge limit and the buffer runs removed (commit 8e87c3c). T3
balances each channel on its gated registers, but its channels took the
mean of ``read_done``, the only free register there once it was held
beside its gate. T4 balances on the gated registers (commit c200fb0), and
T5 leaves ``read_done`` to the placer (commit 417d679), because in T4 it
took the channel's early clock:

.. code-block:: text

   T4 clk_core slow: 1280 port registers, mean arrival 2.734 ns, worst offset -0.921 ns at u_rbuf.u_bank3.read_done$_DFF_P_/CLK
   T5 clk_core slow: 1280 port registers, mean arrival 2.708 ns, worst offset -0.276 ns at u_mbist.access_q\[0\]$_DFF_PN0_/CLK

T2 went on to detailed route, the first 2.0 database to do so. Its
``6_final`` timing, before any timing ECO, is better than its global route,
so the corrected estimate now errs on the safe side:

.. code-block:: text

   5_groute, slow corner: setup WNS -0.340 ns, TNS -2.412 ns, hold WNS 0.182 ns, TNS 0.000 ns
   [INFO DRT-0199]   Number of violations = 0.
   6_final, slow corner: setup WNS -0.200 ns, TNS -0.200 ns, hold WNS 0.150 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.266 ns, TNS 0.000 ns, hold WNS 0.006 ns, TNS 0.000 ns

T2's one failing endpoint is ``tcp_tdata[41]`` from ``bank_rdata[9]``, the
replay's E3 to E4 path, launched late from bank 0's unbalanced channel. The
task context read path has no ECO cell on it and meets setup.

T4 at global route gives the read paths of the plan's budget table:

.. code-block:: text

   u_seg.u_ctx0.u_mem -> read register: slack 1.775250 endpoint ctx0_rdata[42]$_DFF_P_/D
   u_seg.u_ctx1.u_mem -> read register: slack 2.078834 endpoint ctx1_rdata[42]$_DFF_P_/D
   u_rbuf.u_bank0.u_mem -> read register: slack 1.856421 endpoint bank_rdata[21]$_DFF_P_/D
   u_rbuf.u_bank3.u_mem -> read register: slack 1.668203 endpoint bank_rdata[204]$_DFF_P_/D
   bank_rdata* -> tcp_tdata*: slack 0.495797
   ctx0_rdata* -> u_seg.tk_*: slack 0.199536

T4's detailed route ended clean, and its ``6_final`` timing before the
timing ECO is within the target. Three endpoints of the data digest loop
miss by up to 0.071 ns, and one memory test mask pin of the burst state
macro misses hold at fast by 0.028 ns. The task context read path meets with
no ECO cell on it. The router's antenna check left 7 nets after its own
repair, as R21's left 8, for the timing ECO's antenna rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 7 net violations.
   6_final, slow corner: setup WNS -0.071 ns, TNS -0.136 ns, hold WNS 0.046 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.220 ns, TNS 0.000 ns, hold WNS -0.028 ns, TNS -0.029 ns
   u_ddg.crc[25]$_SDFFCE_PN1P_/D (sg13g2_sdfrbpq_1)    9.378    9.449   -0.071 (VIOLATED)
   u_seg.u_burst.u_mem/A_BIST_BM[6] (RM_IHPSG13_1P_256x32_c2_bm_bist)    1.409    1.381   -0.028 (VIOLATED)

T5 is ``make signoff`` from a clean clone of commit 417d679 into an empty
build folder, the first run of the whole 2.0 flow. It met setup and hold at
``6_final`` before the timing ECO, with the router clean:

.. code-block:: text

   5_groute, slow corner: setup WNS 0.006 ns, TNS 0.000 ns, hold WNS 0.154 ns, TNS 0.000 ns
   [INFO DRT-0199]   Number of violations = 0.
   6_final, slow corner: setup WNS 0.144 ns, TNS 0.000 ns, hold WNS 0.112 ns, TNS 0.000 ns
   6_final, fast corner: setup WNS 2.221 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
   eco: 11 nets over or within 2% of their slew or capacitance limit, 11 buf_8 inserted, 0 not buffered
   eco: 72 cells new, moved or resized, 164 nets routed again

Its worst path at ``6_final`` is the marker interval register into the
framer's marker counters (+0.144 ns), then the data digest loop. Its timing
ECO ran for 11 nets near their slew or capacitance limits and the router's 5
antenna nets, and its first round ended at +0.162 ns setup and +0.014 ns
hold with 4 slew and capacitance misses. T5 stopped in the ECO's second
round, killed by a command that was meant to stop run T4e's ECO and matched
T5's ``flow/eco.sh`` as well. Its timing ECO, GDS, sign-off run, views and
project checks did not run.

The timing ECO and the late change on T4
----------------------------------------

T4's database went on through the timing ECO and the GDS, and then through
the late-change path (``make functional-eco eco-checks``):

.. code-block:: text

   eco: 81 cells new, moved or resized, 212 nets routed again
   7_eco_1: setup -0.252 ns, hold 0.009 ns, 1 slew and capacitance misses
   eco: 42 cells new, moved or resized, 81 nets routed again
   7_eco_2: setup 0.153 ns, hold 0.032 ns, 1 slew and capacitance misses
   eco: round 3 did not improve on 7_eco_2

The ECO is a trim (123 cells and 293 nets in two rounds, against R21's
891 and 1,546), but its first round made setup worse and left one miss that
no round cleared: ``u_seg.u_ctx1.u_mem/A_DOUT[56]`` drove 79 fF against its
limit of 64. A query of the ECO's database found the pin's register at
(804.0, 1084.9) um, 136 um from its pin at (804.0, 948.9) and on the far
side of the high context word, where ``6_final`` had every ``A_DOUT`` load
within 40 um of its pin. We first took the ECO's antenna legalization for
the cause and made the diodes legalize alone (commit 92e9e9f). T4e, T4's ECO
run again with that change, gave the same miss, so that diagnosis was
wrong. Comparing ``6_final`` with T4e's first round shows the real cause:

.. code-block:: text

   6_final.odb sg13g2_sdfrbpq_1 804.0 926.1
   7_eco_1.odb sg13g2_sdfrbpq_2 804.0 1084.86

The ECO's repair made the register an ``sdfrbpq_2``, the strip at its pin
(review row B5) had no room for the wider cell, and legalization put it
across the macro. Commit 8946e9d made the read-data registers
``dont_touch`` through the ECO's repair, and T4e's next start stopped at
once:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'bank_rdata\[61\]$_DFF_P_/SCD' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net bank_rdata\[62\]

From commit 433fe8d the ECO records each read register's master before its
repair and gives a resized one its master back before legalization, so the
register keeps its place at the pin. T4e was started a third time with that
change, and its first round gave 11 registers their size back and left
every ``A_DOUT`` load within 40 um of its pin:

.. code-block:: text

   eco: 11 read-data registers given back their size
   eco: 70 cells new, moved or resized, 152 nets routed again
   7_eco_1: setup -0.091 ns, hold 0.000 ns, 2 slew and capacitance misses

Its two misses were input edges at two banks' ``A_BIST_BM[7]`` pins (0.71
and 0.67 ns against 0.595). The second round cleared them, and the ECO
ended clean in the flow's own timing:

.. code-block:: text

   eco: 19 cells new, moved or resized, 37 nets routed again
   7_eco_2: setup 0.126 ns, hold 0.032 ns, 0 slew and capacitance misses
   eco: round 2 leaves nothing to repair
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.

T4e's ECO took 70 + 19 cells and 152 + 37 nets, against R21's 874 + 17
cells and 1,515 + 31 nets.

The revision bump to ``0x0201`` on T4's released database:

.. code-block:: text

   functional eco: 1 nets touched, 0 left open, 0 spares used, no cell added or moved
   functional eco: 2 nets routed again, 1 of them not touched by the list
   functional eco: 0 routing violations, 0 antenna violations
   functional eco: setup 0.153 ns at slow, hold 0.098 ns at slow and 0.032 ns at fast
   check_base_layers: PASS (10 base layers identical; metal and via layers changed: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0)
   check_spares: PASS (40 groups, revision 0x0201)
   revision_sim: ID 0x52440201
   REVISION SIM PASS
   eco equivalence: PASS, 6903 registers matched, 23051 points proved
   eco equivalence: FAIL, 1 failures, 6903 registers matched, 23050 of 23051 points proved: u_regs.core_rdata[0]$_DFFE_PP_.cut_next
   check-eco-equiv-cases: the equivalence check fails on the netlist without the change

The equivalence check proves the copy's netlist against the RTL with
``eco/revision_0201/source.patch`` applied, synthesized by the flow's script
in the copy, and its bad case (the released netlist, which still reads
``0x0200``) fails at the ``ID`` read-back bit 0 alone. The copy's own
sign-off (``make eco-signoff``) was not run on T4.

.. image:: placement-13.png

The placement of T4. The low context word's channel (top left) holds only
its read registers along the pin edge, the high word's registers stand
below it, and every channel keeps its mouths.

.. image:: route-13.png

The routed layout of T4 after its timing ECO (``7_eco.gds``). Both task
context words now show pins toward the west region, the low word into its
channel and the high word downward.

.. image:: congestion-13.png

The router's congestion map of T4's repaired global route (blue empty,
green half, yellow 80%, red full; the macros and the keep-out's lower
layers count as full). No gcell is over its capacity. The busiest logic is
east of the keep-out and at bank 0's east mouth.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (release 1.2 base)
     - T2
     - T4
     - T5
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - setup WNS / TNS at ``5_groute`` (ns)
     - -0.859 / -4.1 (platform estimate)
     - -0.340 / -2.4
     - -0.231 / -3.5
     - +0.006 / 0
   * - setup WNS / TNS at ``6_final`` (ns)
     - -1.687 / -105.6
     - -0.200 / -0.2
     - -0.071 / -0.136
     - +0.144 / 0
   * - hold WNS at ``6_final``, fast (ns)
     - +0.027 at slow, -0.012 at fast
     - +0.006
     - -0.028
     - +0.010
   * - task context read path at ``6_final``
     - -1.687 ns, repaired by the ECO
     - met, no ECO cell
     - met, no ECO cell
     - met, no ECO cell
   * - routing violations at ``6_final``
     - 0
     - 0
     - 0
     - 0
   * - timing ECO, cells and nets per round
     - 874 and 1,515, then 17 and 31
     - not run
     - 81 and 212, then 42 and 81; T4e 70 and 152, then 19 and 37
     - 72 and 164 in round 1
   * - after the timing ECO (setup, hold at fast, misses)
     - +0.055 ns, +0.031 ns, 0 (sign-off)
     - not run
     - +0.153 ns, +0.032 ns, 1 (flow); T4e +0.126 ns, +0.032 ns, 0 (flow)
     - not reached
   * - design area at ``6_final``
     - 1,483,660 um2 (60.8%)
     - 1,480,150 um2 (61%)
     - 1,480,044 um2 (61%)
     - 1,484,557 um2 (61%)

What failed or went unchecked
-----------------------------

- No 2.0 database has been through the sign-off command yet. T5's sign-off
  run, views, project checks and the late change's own sign-off had not run
  when this record was written, so DRC, LVS, IR drop, power, equivalence of
  the release netlist and the scan shift simulation of the routed netlist
  are not measured at 2.0. The record run and the release run are still to
  be made.
- T4's timing ECO left one capacitance miss at a task context ``A_DOUT``
  pin, because the ECO resized the pin's register and legalization moved
  it across the macro. With the fix (read-data registers keep their
  master through the ECO's repair) T4e's ECO ended clean in the flow's
  timing (+0.126 ns, +0.032 ns hold at fast, no miss), on T4's database
  (commit c200fb0's flow up to ``6_final``), not yet on a sign-off run's.
- T5 was killed in its timing ECO by a command meant for T4e.
- T1 to T4 ran in copies of the working tree, not from commits; the commit
  column of ``runs.rst`` names the commit whose flow they match. T1 had
  release 1.2's RTL with the gated read registers, and T2 to T4 had 2.0's
  RTL without the fabric-side decode of ``0x028`` (commit 1cd709d), one
  comparator.
- The late change's own sign-off (``make eco-signoff``, with its
  ``[frozen]`` table) has not run on any 2.0 database.
