First route to GDS
==================

This was the first run of the whole flow on the real RTL: the clock trees,
timing repair on the routed lengths, detailed routing, and a GDS for the
sign-off command. It routed clean, but it misses setup by 2.5 ns once
the real wire lengths are known. Most of that comes from nets that enter
or leave a macro channel.

Clock trees
-----------

The tree builder is held to the kit's fanout limit of 8 (leaf clusters of 8,
a buffer every 100 um). The macros' clock pins are kept out of the tree. Once
the tree is built, each macro hangs on its own chain of ``sg13g2_buf_8`` from
an early tree net. The chain runs on straight legs clear of the macros and
the keep-out, and enters a channel only through a mouth. Its length is then
adjusted until the macro is about 0.5 ns ahead of the mean register at slow.

::

    slow: mean register arrival 2.542 ns, mean fabric register arrival 0.520 ns
    slow: u_rbuf.u_bank0.u_mem      8 buffers from clknet_1_0_0_clk_core_regs  arrival 1.967 ns, lead 0.575 ns
    slow: u_seg.u_ctx0.u_mem        9 buffers from clknet_1_0_0_clk_core_regs  arrival 2.073 ns, lead 0.469 ns
    clk_core slow: 1628 port registers, mean arrival 2.557 ns, worst offset +0.294 ns at hs_tid\[7\]$_DFFE_PP_/CLK

The leads at slow are 0.47 to 0.58 ns for all seven macros, which gives 0.25
to 0.32 ns at fast. The core clock's insertion delay is 2.25 to 2.85 ns at
slow (mean 2.56) and 1.12 to 1.54 ns at fast. ``report_clock_skew`` prints 1.46 ns
there, because it compares a register with a clock gate's clock pin. The
fabric clock spreads by 16 ps.

Hold repair after the tree found 871 endpoints and inserted 597 hold
buffers, against the 1,800 that the plan reserves. Most of the reserve is
unused because the early macro clock takes most of the macro input hold
away.

At the first attempt, the setup repair strung 14 ``sg13g2_buf_1`` in a row
in front of a bank's ``A_WEN``. That run now gets removed, and a second pass
repairs without inserting buffers. The first chains were also drawn straight
across the keep-out and ``u_seg.u_ctx1``. Global route then sent one chain
link around them, and that link alone was 1.35 ns long.

Routing
-------

Global route has no overflow, before and after repair, with the adjustments
of the placement runs (0.3 on Metal2 and Metal3, 0.15 on Metal4 and Metal5).

::

    Metal2          299033        139369           46.61%             0 /  0 /  0
    Metal3          352035        199356           56.63%             0 /  0 /  0
    Metal4          425322         89647           21.08%             0 /  0 /  0
    Metal5          466112        154502           33.15%             0 /  0 /  0
    Total          1542502        582874           37.79%             0 /  0 /  0

The detailed router reached zero violations in five passes (23,287, 9,509,
8,140, 117, 0). ``check_antennas`` then found 289 nets. ``repair_antennas`` added
526 diodes and 7 jumpers, and a second detailed route again ended at zero
violations, with 15 nets (17 pins) still over their antenna ratio. The
worst one is ``net18868`` into ``u_rbuf.u_bank3.u_mem/A_DIN[28]`` (430 against
200). Wire length is 4.21 m with 334,284 vias, and the design area is
1,403,676 um2 (59%).

The flow stage took 35 minutes at 8 threads. Two detailed routes took
most of that time.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - after the tree (placement parasitics)
     - -0.057
     - -0.1
     - +0.048
     - +0.040
   * - global route, before repair
     - -2.438
     - -443.0
     - -0.432
     - -0.576
   * - global route, after repair and a new route
     - -1.521
     - -72.2
     - -0.855
     - -0.979
   * - routed, OpenROAD extraction
     - -1.811
     - -266.9
     - -0.028
     - -0.231
   * - routed, sign-off
     - -2.457
     - -598.8
     - -0.077
     - -0.194

The worst path at sign-off is a task context read::

    u_seg.u_ctx0.u_mem/A_DOUT[33] to ctx0_rdata[33]$_DFFE_PP_/D   -2.457 ns
     1    0.346    3.245    2.192    9.826 v _49583_/Y (sg13g2_nand2_1)

The gate that takes the read data stands in the channel at (579, 1138) um,
but the register and its input gate were placed south of ``u_seg.u_ctx1``,
at (516, 798) um. That is 340 um straight down as the placer sees it. No
signal can cross a macro north-south, so the route leaves through a channel
mouth and comes back around the macro. The net is about 1.7 mm long and is
driven by a ``nand2_1``. Other misses of the same size follow. The record clock gates in
``u_rtx`` miss by about 1.1 ns, because a gate sits at the root of its branch
and sees the clock about 0.9 ns before the registers that drive its enable.
The data digest loop into ``u_conn.crc`` misses by 1.0 ns.

The hold misses are scan paths in ``u_cmd``. There one net of the tree
(``clknet_7_56_0``) routes to 0.52 pF, so the registers below it see the
clock 0.46 ns after their neighbours at fast. The clock tree has the same fault as the data nets. It is built
on placement estimates, which see no channel walls.

What follows
------------

A repair on global-route parasitics cannot close this, because each
new global route moves the long nets again. The logic that reads and writes
a channel's macros has to be kept inside that channel (a region or fence
per channel, read-data registers at the pins as the plan asks). The tree
must be built per channel region, or with the channel walls as
obstructions. The clock gates in ``u_rtx`` need to sit near their registers,
or have a registered enable.

Sign-off
--------

The full sign-off run read the database and GDS after one fix
(``flow/eco.tcl`` renames 45 chain nets that shared their names with their
buffers, which Yosys could not read).

::

    PASS  drc          3 of 3 items passed, 1291 s
    PASS  lvs          11 of 11 items passed, 461 s
    FAIL  slack        32 of 39 items passed, 141 s
    SIGNOFF FAIL ragwort_dis (not signed off): 22 passed; failed: gatesim, structure, crossings, antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC, LVS, routing, placement, macros, grid, power (52.7 mW) and IR drop
pass. The structure and crossings failures were two missing entries in the
sign-off configuration (``ahb_htrans[0]`` unread, ``u_regs.request_write``
held like the address), and both pass since. The remaining failures
are in ``signoff/pending``.

Not done in this run: any ECO for timing, and a check of the channel
mouths' capacity after such fences. The floorplan check could not read the
routed wires (``dbWire`` has no ``getShapes``), so the routed database's
layers and keep-out were not checked by it.

.. image:: route-1.png
   :width: 600
