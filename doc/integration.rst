Ragwort-DIS integration notes
=============================

Ragwort-DIS is delivered as one hardened block, ``ragwort_dis``, for the
adapter chip in IHP SG13G2. These notes cover what the chip team needs to
place it, feed it, clock it and test it. The ports and registers are
specified in ``interface.rst``, and the structure and budgets in
``plan.rst``.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``. ``make signoff`` builds them too, after the sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``ragwort_dis.gds``
     - streamed with the kit's cell and SRAM layouts merged in
   * - abstract
     - ``ragwort_dis.lef``
     - every pin on its own layer at the die edge, obstructions on Metal1
       to TopMetal1 over the whole block
   * - timing
     - ``ragwort_dis_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - each written in an OpenROAD session of its own, with only that
       corner loaded, from the extracted parasitics
   * - parasitics
     - ``ragwort_dis_<corner>.spef``
     - capacitance scaled by 1.12 at slow and 0.88 at fast, as in sign-off
   * - netlist
     - ``ragwort_dis.v``
     - the routed netlist, fill cells left out
   * - constraints
     - ``ragwort_dis.sdc``
     - the functional mode, as signed off

The timing models carry no on-chip variation. Sign-off applies 5% early and
late derates inside the block, so the chip must apply its own on the paths
that meet the block's pins. ``host_tkeep``, ``host_replay_tkeep`` and
``ahb_htrans[0]`` are read by nothing and have no arc. The SDC sources the
sign-off tool's helper for port delays that count from the mean clock
arrival, so the chip reads the models rather than this file.

The memory list is written at build time by ``scripts/memory_list.tcl``. It
names every SRAM view of the installed kit except the withdrawn 512x64
shape, and the flow takes every macro view from it. ``scripts/check_no_512x64.py``
finds no instance of the 512x64 in the synthesized and routed netlists, the
DEF or the GDS.

Outline, pins and keep-out
--------------------------

The die is 1,968 x 1,312 um, with the core 20 um inside it on every side.
The command and host ports are on the west edge, the TCP stream and
retransmit requests on the east edge, and AHB-Lite, scan, memory test,
clocks and resets on the south edge. Pins are on Metal2 (south edge) and
Metal3 (west and east edges).

The monitor keep-out is a square of 508.1 um centred at (787.2, 656.0) um in
the block's coordinates. The block has no cell, row, rail or Metal1 to Metal3
shape inside it. The block's own signal wires cross it on Metal4 and Metal5,
so the monitor's wiring must stay on Metal1 to Metal3 there.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 stripes, which run
north-south, 2.2 um wide, one pair every 75.6 um. TopMetal2 is left to the
chip, which joins the stripes where its own straps cross them. The block's
share of the static IR-drop limit is 3% per rail, measured with the feed
points at TopMetal2 straps running east-west, one for each net every 150 um,
``VSS`` half a pitch above ``VDD``. A chip grid with a coarser TopMetal2 pitch
raises the block's drop, and the figure must be measured again on it.

Clocks and resets
-----------------

``clk_core`` runs at 133 MHz (7.5 ns) and ``clk_fab`` at 50 MHz, asynchronous
to each other. The port budgets count from the mean clock arrival at the
block's registers, so the chip must launch and capture the block's ports
with the insertion delay that the timing models give. The macros take the
core clock about 0.5 ns ahead of the registers at slow, inside the block.

Each domain has its own active-low reset, asserted asynchronously and
released inside the block through a synchronizer. An AHB-Lite transfer may
start at the first ``clk_fab`` edge after ``rst_fab_n`` rises. The slave holds
it with wait states until its own reset is over, so firmware need not wait,
but the fabric's masters must drive IDLE while ``rst_fab_n`` is low, as
AHB-Lite requires. After a core reset, firmware must follow the restart
sequence of ``interface.rst`` before it sets ENABLE.

Scan and memory test
--------------------

Every flop is a scan flop. Eight chains run from ``scan_in[n]`` to
``scan_out[n]``: chains 0 to 6 on the core clock and chain 7 on the fabric
clock, none mixing clocks, so no lockup latch is needed at the block's
boundary. ``scan_en`` selects shift, and ``scan_mode`` holds the macros
disabled and bypasses the reset synchronizers. Both clocks shift at 25 MHz.
Each ``scan_out`` port has its own buffer.

The chip's memory test controller reaches the seven macros through the
``mbist_*`` ports, registered at the south edge and again beside each macro
group. The test runs with ENABLE clear, and the block clears its slot table
and task state when ``mbist_en`` falls.

Rebank record
-------------

The retransmit buffer was built on two 512x64 banks, which the kit's memory
release withdraws. It now uses four ``RM_IHPSG13_1P_256x64_c2_bm_bist``
banks. Capacity stays at 32 slots of 32 words, and slot ``s`` lives in bank
``s mod 4``. The first replay read leaves straight from the request register
and reads record word 7 first, so the latency from an accepted retransmit
request to the first replayed word stays at 5 cycles without contention.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
     - Bench run
   * - replay latency, no contention
     - at most 5 cycles
     - exactly 5, also with a marker at BHS byte 0 and 4
     - ``replay_latency``
   * - replay latency, record write waiting for the same bank
     - one cycle more, as specified
     - exactly 6, and 5 for another bank in the same cycle
     - ``replay_latency``
   * - one 8 KB PDU with both digests and DIF, back to back
     - at most 1,060 cycles
     - 1,054 cycles
     - ``workload``
