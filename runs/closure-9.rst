Spare cells, revision cells and the ECO's rerouting (trial S9)
===============================================================

Release 1.1 adds spare cell groups and metal-programmable revision cells and
changes the ECO. Before a clean run, the spare placement was judged at global
route on a trial, S9: run R16's synthesized netlist and floorplan with the
new ``flow/spares.tcl``, at 8 threads, through global placement, detailed
placement, the congestion map, the clock tree and global route with repair.
The trial had neither the revision cells nor the hold mux step, which came
after it.

Spare placement
---------------

.. code-block:: text

   spares: mouth at 1016.6 1117.8, group at 961.0 941.2
   spares: mouth at 1801.1 1117.8, group at 1845.1 1168.0
   spares: mouth at 1016.6 191.7, group at 961.0 241.9
   spares: mouth at 1801.1 191.7, group at 1845.1 241.9
   spares: mouth at 158.9 1117.8, group at 74.4 1168.0
   spares: mouth at 943.4 1117.8, group at 906.7 929.9
   spares: 40 groups of 323.0 um2, 1000 cells, 12919 um2, 1.81% of 712504 um2 of standard cells
   spares: zone west, 163539 um2 of its units' cells, 19 grid groups
   spares: zone south, 28789 um2 of its units' cells, 3 grid groups
   spares: zone east, 103140 um2 of its units' cells, 12 grid groups
   check: every endpoint is constrained, and every register but 40 with a tied clock pin is clocked

The 1.81% is of the cells at global placement, before repair and the clock
tree. Of run R16's routed 864,113 um2 the groups are 1.5%. The gap between
the north macro pairs is full of mouth buffers, so both of its mouths'
groups went to its south end.

.. image:: placement-9.png

The placement picture shows the groups in magenta. None lies in a channel,
the keep-out or a pin band, and the grid is visibly denser in the west.

At global route the trial matched R16:

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - S9
   * - congestion map, used (overflow)
     - 37.99% (0)
     - 38.27% (0)
   * - clock tree, setup at slow
     - +0.011 ns
     - +0.006 ns
   * - global route before repair, setup at slow
     - -1.846 ns, TNS -104.2
     - -1.975 ns, TNS -176.7
   * - global route after repair, setup at slow
     - -0.964 ns, TNS -5.2
     - -0.592 ns, TNS -4.1
   * - global route after repair, hold at fast
     - +0.025 ns
     - +0.007 ns
   * - design area at placement
     - 1,381,455 um2 (57%)
     - 1,392,641 um2 (57%)

The worst paths after repair are the task context's read data in both,
``u_seg.u_ctx0.u_mem`` to ``ctx0_rdata[44]`` at -0.592 ns in S9:

.. code-block:: text

     1    0.011    0.080    5.460    7.803 ^ u_seg.u_ctx0.u_mem/A_DOUT[44]
     1    0.272    1.361    0.834    8.637 v _53739_/Y (sg13g2_nand2_2)
     1    0.053    0.108    0.862    9.499 v place19703/X (sg13g2_buf_8)
     1    0.057    0.890    0.406    9.905 ^ _53740_/Y (sg13g2_o21ai_1)

The first gate stands at the pin, but the hold mux behind it (the
``o21ai``) was free and drawn toward its select logic, so the gate drove
0.27 pF with a 1.36 ns edge. Holding that second gate beside the first and
its register behind them (1,027 cells held at the pins instead of 635) was
tried in run R17, the first clean run of the 1.1 design, which then
overflowed global route after repair with setup at -3.261 ns before repair,
so the step was taken out again and the cause stays open.

Three flow steps had to learn about fixed spares: the floorplan's tie
separation would have replaced the revision cells (they are ``dont_touch``
around it), the endpoint check counted the spare flops' tied clock pins as
unclocked (sign-off's constrained check, run on the spare database with
``--early``, passed them: 0 register clock pins have no clock), and the
clock stage's gate placement took the spare clock gates for real ones.

The ECO's rerouting
-------------------

Each ECO round routed again about 2,600 nets whose wires end in a point
with no extension (run R16: 765 cells changed, 2,627 such nets, 3,851 nets
routed in all), because the router once stopped on them with DRT-1010. The
database as the router writes it holds one or two points a path, and 3,006
such points in 2,627 nets. An extraction rewrites every wire into long paths
and drops the router's patches. The router's reader ends a path at a turn
only when a plain point follows, so a turn into a point with no extension
reads as a diagonal:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1967.04, 919.8) end=(1967.52, 920.22), layer Metal4

This came on ``tcp_tdata[62]`` when the ECO's session extracted before
routing, as its first version did. The ECO has read the route's parasitics
instead since then, and read so, the stub nets route cleanly. On a copy of
R16's ``6_final`` (4 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Nets routed again
     - Other nets the router changed
     - Result
   * - R16's round 1, with the stub nets
     - 765
     - 3,851
     - not counted
     - -0.230 ns, 4 misses
   * - the same round without them
     - 765
     - 1,331
     - 489
     - -0.007 ns, 2 misses, no DRT-1010
   * - 50 cells resized
     - 50
     - 133
     - 28
     - no DRT-1010

Each round's log line now gives the nets routed again and the other nets
that the router changed (``eco: N other nets changed by the router``). The
better setup of the second row is routing variation, not the change.

What failed or was not checked
------------------------------

- No clean ``make signoff`` of the 1.1 design has finished, so nothing of
  this record is signed off, and the figures above are a trial's.
- Run R17 (clean checkout of e8035c2) stopped at global route with repair:
  ``global route overflows after repair``. The revision cells and the ECO
  without the stub nets have been run only as parts: R17 placed the
  revision cells and passed the placement checks, and the ECO round was a
  scratch copy.
- The revision bump (``make functional-eco``) has not run on a routed 1.1
  database.
