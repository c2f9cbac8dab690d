Release 1.1 sign-off (run R18) and the revision bump (run E1)
=============================================================

Run R18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 36ee92e into an empty build folder, at 8 threads. It is the first
clean run of the 1.1 design to finish: the spare groups, the revision cells,
the ECO without the bare-stub rerouting, and no hold mux step (run R17
overflowed global route with it). It gave SIGNOFF PASS, with 29 checks
passed and five with nothing to judge (frozen, rebuilt, levels, faults, and
record, which the recording run writes instead of comparing):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1615 s
   SIGNOFF PASS ragwort_dis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that ``make signoff`` runs after the command all
passed on R18's result: the views with their checks, the floorplan check
(``floorplan check: pass``, 60.8% used, 40 spare flops outside the
chains), the 512x64 check on the netlists, DEF and GDS, the spare check
(``check_spares: PASS (40 groups, revision 0x0101)``), the gate-level
``ID`` read (``ID 0x52440101``) and its bad case, the base-layer check's
two cases, the revision bump below, the scan shift simulation (``SCAN SHIFT
PASS: 8 chains, 6891 flops, 3019 shift cycles``) and the four-state
simulation (``XCHECK PASS``).

Before and after
----------------

R16 is release 1.0. Both are clean runs of the same RTL apart from the
revision wrapper, with the same floorplan and constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (1.0)
     - R18 (1.1)
   * - setup WNS at slow, functional
     - +0.050 ns
     - +0.055 ns
   * - setup WNS at typical, functional
     - +1.526 ns
     - +1.507 ns
   * - hold WNS, worst corner (fast)
     - +0.030 ns
     - +0.031 ns
   * - port register skew, core clock at slow
     - 0.269 ns
     - 0.267 ns
   * - clock slew at typical
     - 88.5 ps
     - 75.4 ps
   * - static IR drop
     - 0.172% (2.06 mV)
     - 0.154% (1.85 mV)
   * - workload power
     - 58.14 mW
     - 58.45 mW
   * - logic cells, placed cells
     - 30,340, 47,867
     - 30,425, 48,860
   * - standard-cell area
     - 864,113 um2
     - 875,089 um2
   * - utilization at global placement, after routing
     - 56.0%, 60.3%
     - 56.5%, 60.8%
   * - congestion after global route with repair
     - 0 overflow
     - 0 overflow (39.68% used)
   * - setup at slow, global route before and after repair
     - -1.846, -0.964 ns
     - -2.072, -0.859 ns
   * - setup at slow before the ECO (``6_final``)
     - -2.726 ns
     - -1.687 ns
   * - ECO rounds
     - 3
     - 2
   * - nets routed again, round 1
     - 3,851 (765 cells changed)
     - 1,515 (874 cells changed), and 858 other nets moved by the router
   * - nets routed again, round 2
     - 2,691 (38 cells changed)
     - 31 (17 cells changed), and 21 other nets moved by the router
   * - nets routed again, round 3
     - 2,637 (6 cells changed)
     - no round 3
   * - DRC (router, kit's deck), LVS
     - 0, clean, clean
     - 0, clean, clean
   * - mutants caught
     - 27 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control

The nets routed again are now the nets whose cells changed. R16's rounds
each added the 2,627 bare-stub nets, which is why its second and third
rounds routed about 2,600 nets for 38 and 6 cells. The router still moves
neighbours of the changed nets (858 in round 1), and these are counted
apart. The 10,976 um2 of extra cell area is the 40 spare groups (12,919
um2) and the 32 revision cells, less about 2,100 um2 of repair and ECO
cells that this run did not need. The mutant set is drawn from the
RTL, which changed in the revision wrapper, and R18's survivors are 27 and
29 (R16 also missed 25).

.. image:: placement-10.png

The placement picture shows the spare groups in magenta and the revision
cells in dark blue, north of the AHB read-data pins. No group lies in a
channel or in the keep-out, and there is a group at each channel mouth.

.. image:: route-10.png

Worst paths
-----------

At sign-off the worst setup path at slow is the TCP engine's ready into the
output register, and the task context's read data comes 4 ps behind it:

.. code-block:: text

   clk_core | tcp_tready (input port)  | tcp_tdata[4]$_DFFE_PP_  | +0.0551
   clk_core | u_seg.u_ctx0.u_mem       | cs_rd_conn[1]$_DFFE_PP_ | +0.0590
   clk_core | tcp_tready (input port)  | tcp_tdata[6]$_DFFE_PP_  | +0.0678
   clk_core | u_rbuf.u_bank0.u_mem     | bank_rdata[34]$_DFFE_PP_| +0.0683

At typical the worst is ``mbist_en`` into the bank offset registers
(``u_rbuf.g_off[2].off``, +1.507 ns), and the descriptor queue's input
paths are no longer first. Hold is worst at fast between the configuration
registers (+0.031 ns).

Before the ECO, the task context read path was the worst by far, as in R16
and in the trial S9:

.. code-block:: text

   6_final, slow corner: setup WNS -1.687 ns, TNS -105.561 ns
     1    0.005    0.067    5.442    7.759 ^ u_seg.u_ctx0.u_mem/A_DOUT[44]
     1    0.362    3.347    2.496   10.255 v _53861_/Y (sg13g2_nand2_1)
     1    0.016    0.164    0.819   11.074 v place19679/X (sg13g2_buf_1)
     1    0.004    0.180    0.110   11.184 ^ _53862_/Y (sg13g2_o21ai_1)
                   0.180    0.000   11.184 ^ ctx0_rdata[44]$_DFFE_PP_/D
                                    -1.687   slack (VIOLATED)

A query of the database shows the cause. The ``nand2_1`` stands at its pin
at (719.0, 1152.9) um, but the hold mux (``_53862_``) and the read-data
register stand at (478.1, 676.6) and (477.1, 669.1), about 720 um of
Manhattan wire away, and repair put its buffer at the far end. The
registers' loads are split between the west region and the logic east of
the keep-out (in the placed database, 34 of the 125 loads of the 60 low-word
registers found there and 56 of the 138 of the high word's 64 lie east of
it), so the placer puts each register between them. The ECO's
round 1 buffered these nets, and the path ends at +0.059 ns. The register
and its mux are still away from the pins, which is the open cause: holding
them at the pins in run R17 (1,027 held cells instead of 635) overflowed
global route, with 3,051 gcells of overflow before repair, most of them in
the task context's channel and over the second-row macro (x 100 to 1000
um, y 900 to 1250 um).

The revision bump (run E1)
--------------------------

``make signoff`` then ran ``make functional-eco`` on a copy of R18's routed
database with ``eco/revision_0102``, which moves the nets of ``ID[0]`` and
``ID[1]`` to the other cell of their pair:

.. code-block:: text

   functional eco: 2 nets touched, 0 spares used, no cell added or moved
   functional eco: 2 nets routed again, 0 of them not touched by the list
   functional eco: 0 routing violations, 0 antenna violations
   functional eco: setup 0.055 ns at slow, hold 0.191 ns at slow and 0.031 ns at fast
   check_base_layers: PASS (10 base layers identical; metal and via layers changed: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0)
   check_spares: PASS (40 groups, revision 0x0102)
   revision_sim: ID 0x52440102
   REVISION SIM PASS

The KLayout XOR of every layer below Metal1 is empty, the changed layers
are Metal2, Metal3 and the vias between them, and the gate-level read of
the copy's netlist gives the new value. The router moved no other net.

What failed or was not checked
------------------------------

- The task context read-data register and its hold mux stand away from the
  macro pins. The path is repaired by the ECO's buffers, not at its cause,
  and the one attempt at the cause (run R17) overflowed global route.
- No spare cell has been used in a fix, so rows V2 to V6 of the review
  table are covered by no run. The revision bump uses only the revision
  cells.
- R18 ran at commit 36ee92e. The commits after it change the functional
  ECO (a net left with its driver alone is removed), give the revision
  bump its own sign-off configuration and split the shared part of the
  sign-off configuration into ``signoff/ragwort_dis.common.toml``. None of
  them is an input of a flow stage up to the release database, whose stage
  stamps match.
- The command's DRC leaves density out, and its power has no glitch power.
- The mutants 27 and 29 survive, as in R16.
