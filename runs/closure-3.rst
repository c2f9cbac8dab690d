Channels, the designed clock tree and the descriptor queue (runs C1 to C6)
==========================================================================

Run R4 left three misses with one cause: the descriptor queue (``u_cmd``)
was placed in the task context channel, the stock tree reached it by a net
that went round ``u_seg.u_ctx1``, and its registers were clocked 0.68 ns late
(port skew, clock slew and the setup miss on ``cmd_valid``). The write-data
nets into the bank channels went round the macros as well (slew and
capacitance). These runs judged the fixes at the clock tree and at global
route, on the netlist of commit f414f58, at 8 threads, from the floorplan of
the frozen outline. The flow that came out of them is the one of run R6.

What was tried
--------------

- C1: every macro channel gets a soft placement blockage, so the global
  placer keeps it for the cells held there. Each net into a channel's macro
  pins gets a ``buf_4`` held at the channel's mouth through global placement
  (714 buffers). Stock tree.
- C2: a designed core tree (root buffer at the clock pin, one trunk of
  ``buf_8`` stages to a tap in each of six regions round the keep-out and in
  each channel's mouth, leaf trees from the tree builder below the taps,
  trunks lengthened until every region's mean arrival matches). The clock
  pin was at x = 625 um. A fault in the first version put the channel taps
  at the root and let the balance chase its own overshoot.
- C3: the ``clk_core`` pin moved to the east end of the keep-out's south
  edge (x = 996 um), nearer the middle of the registers, and the balance
  aims once at the latest region's first arrival.
- C4: the read cone held two gates deep, the read strobes (``read_done``)
  held along their pin edges, and clock gates cloned into groups of at most
  16 registers within 120 um (948 clones).
- C5: clones limited to four a gate (124 clones).
- C6: the descriptor queue's registers bounded to the open rows between the
  command pins and the keep-out (20, 542 to 523, 929 um), tried with the read
  cone one gate deep (C6a) and two gates deep (C6b), both with C5's clones.

Results
-------

Placement parasitics at the clock tree, global-route parasitics after that.
Arrivals are the core clock's mean at the register clock pins, at slow.

.. list-table::
   :header-rows: 1

   * - Run
     - Mean arrival (ns)
     - Worst port register offset (ns)
     - Setup WNS after the tree (ns)
     - Global route overflow
     - Setup WNS / TNS after global-route repair (ns)
   * - baseline (R4 flow)
     - 2.516
     - +0.267, ``u_cmd.entry``
     - -0.022
     - not run
     - not run
   * - C1
     - 2.639
     - +0.410, ``u_cmd.entry``
     - -0.028
     - 0 (placement's map)
     - not run
   * - C2
     - 3.366
     - +0.293
     - -0.086
     - not run
     - not run
   * - C3
     - 2.588
     - +0.285, ``u_rtx.item_next``
     - -0.002
     - 0
     - -0.649 / -5.4
   * - C4
     - 2.792
     - -0.351, ``tcp_tdata``
     - -1.596
     - not run (stopped by the flow's -0.25 ns floor)
     - not run
   * - C5
     - 2.751
     - -0.291, ``tcp_tdata``
     - -0.151
     - 3,751
     - not run
   * - C6a
     - 2.717
     - +0.225, ``u_rtx.item_next``
     - -0.741
     - not run (floor)
     - not run
   * - C6b
     - 2.751
     - -0.291
     - -0.151
     - 3,751
     - not run

Core clock by region after the tree, from ``flow/clock_report.tcl`` (minimum,
mean and maximum arrival in ns, and the worst clock slew at the register
pins). The baseline has no channels, so its channel registers count in the
bands round them.

.. list-table::
   :header-rows: 1

   * - Region
     - Baseline, slow
     - Baseline, typ
     - C3, slow
     - C3, typ
   * - west
     - 2.311 / 2.508 / 2.651, 216 ps
     - 1.331 / 1.736 / 1.879, 192 ps
     - 2.294 / 2.612 / 2.772, 109 ps
     - 1.463 / 1.684 / 1.807, 81 ps
   * - south band
     - 2.341 / 2.507 / 2.613, 80 ps
     - 1.310 / 1.715 / 1.864, 54 ps
     - 2.257 / 2.547 / 2.863, 72 ps
     - 1.434 / 1.625 / 1.859, 48 ps
   * - north band
     - 2.367 / 2.634 / 2.785, 264 ps
     - 1.325 / 1.824 / 1.972, 239 ps
     - 2.519 / 2.531 / 2.553, 84 ps
     - 1.633 / 1.642 / 1.659, 74 ps
   * - east
     - 2.336 / 2.514 / 2.584, 151 ps
     - 1.587 / 1.709 / 1.768, 124 ps
     - 2.359 / 2.590 / 2.874, 199 ps
     - 1.524 / 1.676 / 1.869, 171 ps
   * - bank 0 channel
     - in the bands
     - in the bands
     - 2.389 / 2.560 / 2.571, 113 ps
     - 1.548 / 1.674 / 1.681, 83 ps
   * - bank 3 channel
     - in the bands
     - in the bands
     - 2.525 / 2.534 / 2.539, 42 ps
     - 1.624 / 1.630 / 1.634, 28 ps
   * - task context channel
     - in the bands
     - in the bands
     - 2.522 / 2.561 / 2.583, 93 ps
     - 1.635 / 1.674 / 1.692, 64 ps
   * - all
     - skew 0.474
     - skew 0.661
     - skew 0.617
     - skew 0.435

Diagnosis
---------

The channel blockages and mouth buffers took the descriptor queue out of the
task context channel (551 of its 1,049 cells were there, 91 after C1, all of
them in the west mouth), and no net overflowed at global route. With the
stock tree the queue then sat in the far north-west corner and was clocked
0.41 ns late, so the tree had to be designed as well.

The designed tree balances the regions to within 40 ps of each other. Its
first version had a longer insertion delay than the stock tree (3.37 ns),
because the clock pin at x = 625 um left the east regions, which hold most of
the registers, 1.6 to 2.3 mm of trunk away, and every other region was
padded to match. With the pin at the east end of the keep-out the longest
trunks fell to 1.9 mm and the mean arrival to 2.59 ns, close to the stock
tree's, and the north band's clock slew at typical fell from 239 to 74 ps.
The east region still spreads 0.5 ns at slow, because the tree builder does
not balance the leaves behind a clock gate against the others, and its worst
clock slew at typical (171 ps at placement) is on the leaf nets of the
``u_conn`` datapath gates, whose registers stand far apart.

Cloning those gates by location made things worse. Each clone adds a load to
the gate's enable, and the enable has to reach every clone in time: with 948
clones a crossing path to a register file gate missed by 1.6 ns (a ``nor2_1``
driving 15 clones), and with 124 the ``lv_valid`` path to the ``u_conn``
datapath gates missed by 0.74 ns. The gates now stay single, at their
registers' centre, as the placer puts them.

Holding the read cone two gates deep put the read-data registers at their
pins, but then their outputs and the hold-mux inputs also had to pass the
task context mouths, about 256 more nets, and global route overflowed 3,751
times over and between the task context macros. The cone stays one gate
deep, as in R4, and the task context read path (-0.649 ns at global route in
C3, a ``nand2_2`` driving 0.27 pF to a register in the east) is left to
global-route and ECO repair on real wires.

Exceptions
----------

The constraints have six exceptions in each mode, 14 with the sign-off
command's count, which covered 7,298 of 32,009 timed endpoints on C6b's
placement (``signoff run --early``). Every one is on a crossing or a reset,
and each has its reason beside it in the SDC. None was removed.

.. list-table::
   :header-rows: 1

   * - Exception
     - Endpoints, func / shift
     - Reason
   * - ``set_max_delay`` one core period, core to fabric clock
     - 35 / 35
     - crossing through a synchronizer or the held handshake data, bounded
   * - ``set_false_path -hold``, core to fabric clock
     - 35 / 35
     - asynchronous clocks, no hold relation
   * - ``set_max_delay`` one core period, fabric to core clock
     - 927 / 927
     - crossing, toggle and held address and data, bounded
   * - ``set_false_path -hold``, fabric to core clock
     - 927 / 927
     - asynchronous clocks, no hold relation
   * - ``set_max_delay`` one core period from the reset ports
     - 6 / 1,719
     - asynchronous assertion reaches every clear pin in a period
       (in shift the synchronizers are bypassed)
   * - ``set_false_path -hold`` from the reset ports
     - 6 / 1,719
     - an asynchronous assertion has no edge to hold against

Not checked
-----------

None of these runs was routed; they judged placement and global route only.
The per-region figures rest on placement parasitics.

Run R6
------

R6 is the first run of the RTL with partial replays, the AHB change and the
memory test enable copies, with the flow that came out of C1 to C6: channel
blockages and mouth buffers, the read cone one gate deep with the read
strobes held along their pin edges, the descriptor queue bounded, and the
designed tree with the pin at x = 996 um and no clock gate clones. It ran
from an empty build folder at commit c038371 (global route from 17d1ebc), at
8 threads, and stopped at global route.

The cells at the floorplan grew to 688,657 um2 (30,056 logic cells, 6,809
scan flops, 5,200 ties), so the frozen core starts at 52.9% used. The
placement picture with the units coloured is ``placement-3.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Overflow
   * - clock tree (placement parasitics)
     - -0.114 / -2.8
     - +0.048 / +0.039
     - 0 (placement's map not run)
   * - global route, before repair
     - -1.854 / -174.3
     - -1.383 / -1.422
     - 2 (Metal3, Metal5)
   * - global route, after repair
     - not reported
     - not reported
     - 1 (Metal5, one gcell)

After the tree the core clock's mean arrival was 2.683 ns at slow, the worst
port register stood 0.328 ns early (``mbist_dout[25]``, bar 0.5), and every
region's worst clock slew at typical was at most 135 ps (bar 150), all on
placement parasitics:

.. code-block:: text

   4_cts, typ corner, placement parasitics
   region        sinks      min     mean      max     skew     slew
   channel 0        59    1.675    1.753    1.761    0.085    0.103
   channel 1        39    1.697    1.706    1.717    0.020    0.044
   channel 2        12    1.679    1.693    1.703    0.023    0.075
   east           2697    1.609    1.723    1.836    0.227    0.135
   north band      185    1.677    1.693    1.746    0.069    0.066
   south band     1084    1.484    1.691    1.875    0.391    0.052
   west           2613    1.599    1.749    1.880    0.281    0.067

The first global route overflowed on two edges. The stage stopped on that in
its first attempt, and was changed to leave an overflow before repair to the
repair and the second route, which must be clean. The second route then
overflowed on one edge of Metal5 at (180, 1080) um, the west end of the task
context channel, where 20 nets want 19 tracks:

.. code-block:: text

   srcs: ... channel_buffer_674_net channel_buffer_655_net channel_buffer_654_net
         ctx1_rdata[5] ... clknet_1_0_0_clock_tap_channel_2_net
   comment: capacity:19 usage:20 overflow:1
   bbox = (180.0000, 1080.0000) - (187.2000, 1087.2000) on Layer -

The stage took 58 minutes, most of it in setup and hold repair from -1.85 and
-1.42 ns. The flow does not route detailed with an overflow, so R6 ends
here. The next step is at that corner: the 268 write buffers of the west
mouth are packed into the channel's own 80 um of height, and they can be
spread over the whole height beside the two macros (about 340 um), which
takes their wires off the channel's first gcells.
