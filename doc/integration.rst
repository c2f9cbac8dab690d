Ragwort-DIS integration notes
=============================

Ragwort-DIS is delivered as one hardened block, ``ragwort_dis``, for the
adapter chip in IHP SG13G2. These notes cover what the chip team needs to
place it, feed it, clock it, reset it and test it. The ports and registers are
specified in ``interface.rst``, and the structure and budgets in
``plan.rst``.

Hand-off views
--------------

``make views`` builds every view from the routed database
(``build/flow/7_eco.odb``) into ``build/views``. ``make signoff`` builds them
too, after the sign-off run. Each view is written in its own OpenROAD session
and renamed into place only once its check passes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``ragwort_dis.gds``
     - streamed with the kit's cell and SRAM layouts merged in, no metal fill
   * - abstract
     - ``ragwort_dis.lef``
     - every pin on its own layer at the die edge; obstructions on Metal1 to
       TopMetal1 over the whole block, except the monitor keep-out on Metal1
       to Metal3
   * - timing
     - ``ragwort_dis_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - each written with only its own corner loaded, from the extracted
       parasitics, without on-chip variation
   * - parasitics
     - ``ragwort_dis_<corner>.spef``
     - capacitance scaled by 1.12 at slow and 0.88 at fast, as in sign-off
   * - netlist
     - ``ragwort_dis.v``
     - the routed netlist, fill cells left out
   * - constraints
     - ``ragwort_dis_<corner>.sdc``
     - the functional mode, one file for each corner, port delays as plain
       numbers

Each view's check is part of the build:

.. list-table::
   :header-rows: 1

   * - View
     - The build fails when
   * - abstract
     - the macro's name or size differs from the database, a port has no pin
       or a pin is on another layer than in the database, a signal pin does not
       reach the edge, or ``scripts/check_lef_keepout.py`` finds a Metal1 to
       Metal3 shape or a signal pin in the keep-out
   * - timing
     - a port has no pin, or an output has no arc from its clock
   * - parasitics
     - the SPEF names another design or lacks its scaled capacitance unit
   * - constraints
     - the file still sources anything or names a reference pin, OpenSTA reads
       it with any message, or the worst setup or hold slack, overall or on a
       port path, differs by more than 5 ps from the flow's own session

The last check reads the corner's SDC in OpenSTA (``sta``) with only
``ragwort_dis.v``, the corner's SPEF and the kit's Liberty files, and compares
six slacks with those that OpenROAD gives on the routed database with the
flow's functional SDC and the same SPEF.

Constraints
~~~~~~~~~~~

The flow's functional SDC counts the port budgets from the mean clock
arrival at the block's registers. It gets that arrival from a helper of the
sign-off tool, which picks the register nearest the mean and names it as the
reference pin of every input and output delay. The chip team does not have
that helper, so the hand-off SDC is written from the routed block instead:
the views flow reads the functional SDC on the routed database, writes the
constraints back with ``write_sdc``, and adds the reference register's clock
arrival to each port delay. An input delay takes the late arrival for
``-max`` and the early one for ``-min``, and an output delay has them taken
off, which is how OpenSTA applies a reference pin. The arrival differs by
corner, so each corner has its own file, and its header gives the arrivals
and the register. For example, a ``cmd_data`` input at slow gets
``-max`` 3.8 ns plus the late core clock arrival.

Timing models and on-chip variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models carry no on-chip variation, and we give the derate here
rather than in the arcs. ``write_timing_model`` does not apply a
``set_timing_derate`` that is active in its session. At slow, a model
written with the 5% early and late derates in force and one written in the
same session after ``unset_timing_derate`` came out identical, although the
session's own worst setup slack changed between the two. A Liberty arc also
has one delay for early and late analysis alike, so it could not carry both
derates.

The chip must therefore apply the block's OCV itself:

- On the block's delay arcs (clock to output, and the clock tree arcs of
  ``clk_core`` and ``clk_fab``), ``set_timing_derate -cell_delay -late 1.05``
  and ``-early 0.95`` on the block's instance. Every delay inside those arcs
  is a cell or net delay that sign-off derates by the same 5%, so this
  reproduces the block's own figure.
- On the block's inputs, the setup and hold arcs are a data path less a
  clock path inside the block, and no factor on the arc reproduces 5% on
  each. The chip meets the port budgets of the SDC instead, which the block
  meets with 5% OCV inside. A chip path that reaches an input within its
  budget of the reference clock arrival is covered.

``host_tkeep``, ``host_replay_tkeep`` and ``ahb_htrans[0]`` are read by
nothing and have no arc.

Outline and pins
----------------

The die is 1,968 x 1,312 um, with the core 20 um inside it on every side. The
pins are placed by ``flow/pins.tcl`` in data-flow order, each 0.2 um wide and
0.8 um deep, and they stay where the floorplan puts them. Positions are
along the edge, from the south-west corner, in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Layer
     - Position
   * - west
     - host replay stream
     - ``host_replay_tvalid``, ``_tready``, ``_tdata[63:0]``,
       ``_tkeep[7:0]``, ``_tlast``, ``_tid[4:0]``
     - Metal3
     - y 162.5 to 337.7
   * - west
     - replay fetch request
     - ``host_replay_req_length[13:0]``, ``_offset[23:0]``, ``_ready``,
       ``_slot[4:0]``, ``_task[7:0]``, ``_valid``
     - Metal3
     - y 339.8 to 455.3
   * - west
     - live host stream
     - ``host_tvalid``, ``host_tready``, ``host_tdata[63:0]``,
       ``host_tkeep[7:0]``, ``host_tlast``, ``host_tid[7:0]``
     - Metal3
     - y 457.4 to 639.2
   * - west
     - command descriptors
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - Metal3
     - y 641.8 to 927.8
   * - east
     - TCP engine stream, low half
     - ``tcp_tdata[31:0]``, ``tcp_tkeep[7:0]``, ``tcp_tlast``,
       ``tcp_tvalid``, ``tcp_tready``
     - Metal3
     - y 383.5 to 625.8
   * - east
     - retransmit requests
     - ``rtx_valid``, ``rtx_ready``, ``rtx_op``, ``rtx_slot[4:0]``
     - Metal3
     - y 631.7 to 672.0
   * - east
     - TCP engine stream, high half
     - ``tcp_tid[3:0]``, ``tcp_tuser[7:0]``, ``tcp_tdata[63:32]``
     - Metal3
     - y 677.9 to 926.1
   * - south
     - scan inputs and controls
     - ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - Metal2
     - x 457.4 to 472.8
   * - south
     - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``,
       ``ahb_hwdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]``, ``ahb_irq``
     - Metal2
     - x 474.7 to 620.2
   * - south
     - fabric clock and reset
     - ``clk_fab``, ``rst_fab_n``
     - Metal2
     - x 621.5 to 623.4
   * - south
     - memory test
     - ``mbist_en``, ``mbist_sel[6:0]``, ``mbist_addr[7:0]``,
       ``mbist_wen``, ``mbist_ren``, ``mbist_din[63:0]``,
       ``mbist_bm[63:0]``, ``mbist_dout[63:0]``
     - Metal2
     - x 624.9 to 978.6
   * - south
     - scan outputs
     - ``scan_out[7:0]``
     - Metal2
     - x 980.5 to 992.5
   * - south
     - core reset and clock
     - ``rst_core_n``, ``clk_core``
     - Metal2
     - x 994.0 and 995.9

Bits go in ascending order within each bus. The abstract obstructs every
layer over the block, so a pin can be reached only from outside the outline,
on its own layer.

Monitor keep-out
----------------

The keep-out for the chip's process and temperature monitor is a square of
508.1 um centred at (787.2, 656.0) um in the block's coordinates, from
(533.132, 401.932) to (1041.268, 910.068) um. The floorplan derives it as a
tenth of the die area at 40% of the width and half the height. The block
has no row, cell, rail or Metal1 to Metal3 shape inside it, which the
floorplan check confirms on the routed database.

Over the keep-out the block uses:

- Metal4 and Metal5 for signal wires that cross it without a repeater,
  among them the memory test bus of the task context pair,
- Metal5 straps and TopMetal1 stripes of the power grid, with the vias
  between them.

In the abstract, Metal1 to Metal3 and the OVERLAP layer are obstructed over
the block less the keep-out, so the chip's placer sees a block with a square
hole and may place the monitor in it. Metal4, Metal5 and TopMetal1 stay
obstructed over the hole. The monitor's own wiring in the hole must
therefore stay on Metal1 to Metal3, and any connection that has to leave the
hole upwards needs the block's layout over the keep-out, since the abstract
does not show the free tracks between the block's Metal4 and Metal5 wires
there.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 stripes, which run
north-south, 2.2 um wide, one pair every 75.6 um. TopMetal2 is left to the
chip, which joins the stripes where its own straps cross them.

The block's share of the static IR-drop limit is 3% per rail. It was measured
with the block fed only where we expect the chip's TopMetal2 straps to cross
the stripes: straps running east-west over the whole block, one for each net
every 150 um, the first ``VDD`` strap at y = 50 um and each ``VSS`` strap half
a pitch (75 um) above its ``VDD`` one. ``scripts/power_sources.tcl`` writes
those crossings (225 on ``VDD`` and 208 on ``VSS`` in releases 2.0 and 2.1) into
``signoff/ragwort_dis.power.toml``. A chip grid with a coarser TopMetal2
pitch, or with straps that miss part of the block, raises the block's drop,
and the figure must then be measured again on that grid.

Metal fill
----------

The block is delivered without metal fill. The chip's fill may cover it on
every metal layer, Metal1 to TopMetal2, because the density rules apply over
the block as elsewhere. Fill on Metal1 to Metal3 must be kept out of the
monitor keep-out unless the chip's monitor wants it there. The block's
timing was closed without fill, and neither the SPEF nor the timing models
contain it, so the chip's timing with fill must include the block's nets
with the fill extracted around them.

Clocks and resets
-----------------

``clk_core`` runs at 133 MHz (7.5 ns) and ``clk_fab`` at 50 MHz, asynchronous
to each other. Both enter on the south edge below the keep-out. The macros
take the core clock about 0.5 ns ahead of the registers at slow, inside the
block.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. In run R24's sign-off (release 2.1) the core
clock's mean arrival at its port registers was 2.669 ns at slow, 1.667 ns
at typical and 1.122 ns at fast, and none of its 1,281 port registers was
more than 0.238 ns from it at slow (``hs_data[28]``, early), against a
limit of 0.5 ns. The chip must
launch and capture the block's ports against this arrival, which the timing models give as the clock tree arcs of each clock
pin. The SDC of each corner names its reference register and gives its late
and early arrival in the header. Those arrivals include the
``sg13g2_buf_4`` that the SDC sets as the driver of every input, the clock
ports included, while the models' arcs start at the clock pin with the slew
that the chip gives it.

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously and
released inside the block through a two-stage synchronizer on its own clock.
No port accepts a transfer while the logic behind it is in reset.

After a core reset alone (``rst_core_n``), every core register is back at its
default, every slot is free and every PDU in flight is lost. ENABLE is 0, so
every ready output and ``tcp_tvalid`` stay low until firmware restarts the
block:

1. Wait until ``FAB_STATUS.CORE_IN_RESET`` reads 0. Core registers answer
   ERROR for up to ten ``clk_fab`` cycles after ``rst_core_n`` rises.
2. Clear ``FAB_STATUS.CORE_RESET_SEEN`` (write 1).
3. Program the registers again: ``MAX_BURST``, ``MARKER_INT``,
   ``IRQ_ENABLE``, ``DATA_ACK_EN`` and, for each connection, ``CONN_CFG``,
   ``EXP_CMDSN`` and ``MAX_CMDSN``.
4. Reset the host DMA engine's live and replay streams and the descriptor
   source, so that no burst or descriptor from before the reset is still
   offered.
5. Clear the TCP engine's references to retransmit slots.
6. Set ``CTRL.ENABLE``.

Step 4 is what keeps an old host burst, held valid across the reset, from
being taken by the restarted block as the data of a new task.

After a fabric reset alone (``rst_fab_n``), the AHB-Lite slave and its half of
the register handshake are back at idle, and the core runs on with all its
registers. An access in flight is abandoned with no response, and firmware
issues it again if it still needs it. No restart is needed. A
transfer may be issued from the first rising edge after ``rst_fab_n`` rises.
The slave holds its data phase with wait states until it has left reset and
serves it normally, with at most fourteen wait states for that first access.
The fabric's masters must drive IDLE while ``rst_fab_n`` is low, as AHB-Lite
requires, because an address phase seen during the reset is held for service.

A core and a fabric reset together need the core restart above.

Scan and memory test
--------------------

Every flop is a scan flop. Eight chains run from ``scan_in[n]`` to
``scan_out[n]``: chains 0 to 6 on the core clock and chain 7 on the fabric
clock, none mixing clocks, so no lockup latch is needed at the block's
boundary. ``scan_en`` selects shift, and ``scan_mode`` holds the macros
disabled and bypasses the reset synchronizers. Both clocks shift at 25 MHz.
Each ``scan_out`` port has its own buffer. In release 1.2 the chains hold
968, 969, 968, 969, 969, 967 and 961 flops (chains 0 to 6) and 121
(chain 7), 6,892 in all. ``chain_1`` gained the DATA_ACK register, and
chains 3 and 4 each took one flop from chains 5 and 6 at the end
after stitching.

The chip's memory test controller reaches the seven macros through the
``mbist_*`` ports on ``clk_core``. The bus is registered at the south edge and
again beside each macro group, and drives the macros' own ``A_BIST_*`` pins.
An access is sampled at a rising edge E, reaches the macro two cycles later,
and read data is on ``mbist_dout`` after edge E + 4. The test runs with ENABLE
at 0, and the block clears its slot table and task state when ``mbist_en``
falls. ``interface.rst`` gives the full sequence.

.. list-table::
   :header-rows: 1

   * - ``mbist_sel`` bit
     - Macro
     - Instance
     - Type
     - Address
     - Data
   * - 0
     - task context, low word
     - ``u_seg/u_ctx0/u_mem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8 bits
     - 64 bits
   * - 1
     - task context, high word
     - ``u_seg/u_ctx1/u_mem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8 bits
     - 64 bits
   * - 2
     - burst state
     - ``u_seg/u_burst/u_mem``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 8 bits
     - 32 bits (``mbist_din``, ``mbist_bm`` and ``mbist_dout`` bits 31:0)
   * - 3
     - retransmit bank 0
     - ``u_rbuf/u_bank0/u_mem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8 bits
     - 64 bits
   * - 4
     - retransmit bank 1
     - ``u_rbuf/u_bank1/u_mem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8 bits
     - 64 bits
   * - 5
     - retransmit bank 2
     - ``u_rbuf/u_bank2/u_mem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8 bits
     - 64 bits
   * - 6
     - retransmit bank 3
     - ``u_rbuf/u_bank3/u_mem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8 bits
     - 64 bits

An access writes every selected macro and reads the lowest selected one, so
the controller can write all seven at once and read them back one by one.

Spare cells and the revision field
----------------------------------

From release 1.1 the block carries 40 groups of spare cells for a late,
metal-only fix, and the revision field of ``ID`` (``ID[15:0]``) is set by
metal-programmable cells. The plan's section on spare cells derives the mix,
the group count and the places.

Every group holds the same 19 cells and six ``tielo`` cells, in two abutted
rows 44.2 um long. Their names are ``spare_gNN_CELL_K``, with ``NN`` the
group, ``CELL`` the kit's cell name without ``sg13g2_`` and ``K`` counting
equal cells from 0, and the ties are ``spare_gNN_tie_K`` on nets
``spare_gNN_tie_K_net``.

.. list-table:: Mix of one group
   :header-rows: 1

   * - Cells
     - Use
   * - ``inv_1_0``, ``inv_1_1``, ``inv_4_0``, ``buf_2_0``, ``buf_8_0``
     - inversion and drive; the ``buf_8`` drives a detour's long leg
   * - ``nand2_1_0``, ``nand2_1_1``, ``nand3_1_0``, ``nor2_1_0``, ``nor2_1_1``
     - gating terms
   * - ``a21oi_1_0``, ``o21ai_1_0``, ``a22oi_1_0``, ``mux2_1_0``
     - AND-OR and OR-AND terms, selects
   * - ``xor2_1_0``, ``xnor2_1_0``
     - parity and CRC terms
   * - ``dlygate4sd3_1_0``
     - hold delay
   * - ``sdfrbpq_1_0``, ``slgcp_1_0``
     - a scan flop and a clock gate

.. list-table:: Groups by zone, lower left corner of the group in um
   :header-rows: 1

   * - Zone
     - Groups
   * - channel mouths
     - g00 (960.96, 941.22) and g05 (906.72, 929.88) at the south end of the
       gap between the north macro pairs; g04 (74.40, 1168.02) beside the task
       context channel's west mouth; g01 (1845.12, 1168.02) and g03
       (1845.12, 241.92) beside the east mouths of banks 0 and 3; g02
       (960.96, 241.92) beside bank 3's west mouth
   * - west (ingress, segmenter, DIF, header, digests, connection table)
     - g06 to g24, on a grid of about 146 um from (93.12, 302.40) to
       (386.40, 888.30)
   * - south band (registers, memory test bus)
     - g25 (649.92, 147.42), g26 (901.92, 147.42), g27 (649.92, 393.12)
   * - centre-east (retransmit controller, bank logic, framer)
     - g28 to g39, on a grid of about 259 um from (1170.72, 151.20) to
       (1903.20, 899.64)

The places are those of the flow's report ``3_1_spares.txt``, from the
placement of release 1.1's netlist in the spare trial (run S9), and the
routed database's own report is the one to use. ``scripts/check_spares.tcl``
prints every group with its place, mix and state.

Every spare and tie is fixed and ``dont_touch``, and so are the tie nets.
A fix is a change list for ``flow/functional_eco.tcl``: ``use`` names each
spare it takes, ``connect`` and ``disconnect`` rewire pins, ``move`` moves a
net from one pin to another, and ``chain`` puts a spare flop into a scan
chain's report after the flop it follows. The script refuses a change that adds, removes or moves a
cell, routes only the nets it touched, and the checks that follow compare
the GDS with the release's below the metal, run the spare check with the
change list, and read ``ID`` from the new netlist.

Each bit of ``ID[15:0]`` is a pair
``u_regs.u_core.u_revision.g_bit[N].g_tie.u_high`` (``sg13g2_tiehi``) and
``...u_low`` (``sg13g2_tielo``), with the bit's net on one of them. Release
1.1 read ``0x52440101`` (major 1 in ``ID[15:8]``, minor 1 in ``ID[7:0]``).
Release 1.2 reads ``0x52440102``: its change list moves bit 0's net from its
tie-high to its tie-low and bit 1's from its tie-low to its tie-high.

Release 1.2
-----------

Release 1.2 is release 1.1's base layers with new metal. Its change list,
``eco/data_ack/changes.txt``, wires ten spare cells of groups g25, g17 and
g21 into the DataACK request and moves two revision nets. No cell was added,
moved or resized, so the chip can take 1.2 by changing metal and via masks
only. Release 1.2 builds from its own commit (tag ``v1.2``), where ``make
base`` rebuilds release 1.1's routed database from 1.2's RTL with
``eco/data_ack/source.patch`` taken back out, and ``make functional-eco``
applies the change list to it. Release 2.0 has neither file.

In release 1.2, DATA_ACK (``CTRL[1]``) is one setting for the whole block. A
setting per connection would have taken ten spare flops and a ten-way mux,
which belong in new base layers, so it was left for release 2.0.

The DATA_ACK register is a spare scan flop in ``chain_1``, after
``u_regs.u_core.irq_enable_q[0]``, so ``chain_1`` is one flop longer than in
release 1.1.

Release 2.0
-----------

Release 2.0 has new base layers. It adds ``DATA_ACK_EN`` (``0x028``), with one
DataACK enable per connection, and reads ``0x52440200``. Since nothing is
done on metal alone, the revision is set in the RTL by the ``VALUE``
parameter of ``rg_revision``, and the DATA_ACK flop and the A term are
synthesized with the rest of the registers and the header builder instead of
taking spare cells. Both cells of every revision bit stay in the layout, so a
later metal-only fix can still raise the revision. The chain lengths given
above are those of release 1.2.

The late-change path is kept for 2.0 and shown on a copy of its routed
database: ``eco/revision_0201`` moves bit 0's net from its tie-low to its
tie-high, and ``make functional-eco eco-checks`` routes it, compares the
GDS with the release's below the metal, runs the spare check, proves the
copy's netlist equivalent to the RTL with ``eco/revision_0201/source.patch``
applied, and reads ``0x52440201`` from it. ``make eco-signoff`` runs the
sign-off command on the copy with a ``[frozen]`` table.

A PDU that ends a sequence carries A when ``CTRL[1]`` or its connection's
bit is set. RFC 3720 forbids A at ErrorRecoveryLevel 0 (section 10.7.2), so
the rule for firmware is per session:

- Set a connection's bit only when its session runs at ErrorRecoveryLevel 1
  or higher, and clear it before the connection is given to a session at
  level 0.
- Keep ``CTRL[1]`` clear unless every session runs at level 1 or higher.

A DataACK SNACK returns the Target Transfer Tag of the PDU that carried A:
bits 7 to 0 are the task index and bits 30 to 8 the ITT's bits 22 to 0.
Firmware looks the task up by its index and drops a SNACK whose ITT bits do
not match the task that holds the index, since the index may have been used
again since.

Firmware written for release 1.2 writes only ``CTRL[1]`` and leaves
``DATA_ACK_EN`` at its reset value of 0, so it keeps working and gets the
flags it got from 1.2. Both settings are sampled with the other registers when
a PDU's header is built, so a change reaches the connection's next PDU header.

A descriptor that uses a task index again waits in the block until the TCP
engine has released every PDU of the earlier task with that index, and no
burst of any task starts meanwhile. To keep the throughput, firmware gives a
new task an index whose previous task has no PDU left unacknowledged, for
example by taking the 256 indexes in turn. The bench's workload uses a new
index for every task. The host DMA engine keeps the earlier
task's data for fetch requests until the later task's first data word has
been accepted. The TCP engine must release slots on its own acknowledgements,
never on data of a later task, or the two wait for each other.

Release 2.1
-----------

Release 2.1 has new base layers in the same outline and reads
``0x52440201``. It mends one fault of 2.0, and nothing else at the ports or
registers changes, so firmware for 2.0 runs unchanged.

In 2.0 a replay of a slot could wait until the slot's PDU had ended while
holding back every live chunk, so the block stopped sending for good. It
took a PDU whose last BHS words waited for the output (``tcp_tready`` low)
while the next PDU's header was built, the two PDUs' connections with
different ``HD_EN`` settings, the first PDU not yet complete, and a replay
of its slot. With the settings the other way round, a replay could send the
slot's old header digest. Firmware that finds ``0x52440200`` in ``ID``
avoids both by keeping one ``HD_EN`` setting for every connection while
PDUs are in flight.

The worked late change of 2.0, ``eco/revision_0201``, raised the revision
to ``0x0201`` on metal. Release 2.1 has that value in its RTL, so the change
list no longer applies to its layout and its build does not run it. The
change list, its patch and its sign-off configuration stay in the tree, and
``make late-change`` runs them on release 2.0's database at commit
``2287b0c``.

Rebank record
-------------

The retransmit buffer was built on two ``RM_IHPSG13_1P_512x64_c2_bm_bist``
banks, a shape that the kit's new memory release withdraws. It now uses four
``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks (``u_rbuf/u_bank0`` to
``u_bank3``). Capacity stays at 32 slots of 32 words, or 1,024 words, and so
does every latency that firmware and the TCP engine were designed against.

What changed:

- Slot ``s`` lives in bank ``s mod 4``, at rows ``(s div 4) x 32`` to
  ``(s div 4) x 32 + 31``. Slot 13, for example, is in bank 1 at rows 96 to
  127. Four consecutive slots spread over the four banks, so the record
  writes of back-to-back PDUs rarely meet in one bank.
- The bank mux grew from two to four banks and sits in the stage after the
  read-data registers, beside the output register.
- The first replay read leaves straight from the request register and reads
  record word 7 first, because the first output word needs the connection
  and the marker position in it.
- Record writes go through a four-entry write queue. The first read from
  the request register yields to a record write waiting for the same bank,
  and every other replay read wins its bank.

.. list-table:: Replay stages
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - request accepted into the request register at the east edge
   * - E1
     - bank captures the address of record word 7, issued from the request
       register
   * - E2
     - bank captures the address of word 24, and word 7 is in the read-data
       register
   * - E3
     - BHS word 0, rebuilt from word 7, and the connection and marker state
       of word 7 are registered
   * - E4
     - bank mux, source select, marker merge and realignment into the output
       register
   * - E5
     - first word transferred (``tcp_tvalid`` and ``tcp_tready`` high)

The testbench measures both figures on the RTL. The results below are from
the bench runs ``replay_latency`` and ``workload`` (``tb/run.sh replay_latency
workload``) at commit 2a25d5f, and the sign-off command's bench gave the
same two figures in run R16, on release 2.0's repaired RTL in run R23 and
on release 2.1 in run R24 (``bench_replay_latency_cycles`` 5,
``bench_pdu_interval_cycles`` 1,055).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
     - Bench run
   * - replay latency, no contention
     - at most 5 cycles
     - 5 cycles (``replay_latency_cycles``), also with a marker at byte 0 and
       at byte 4 of the BHS
     - ``replay_latency``
   * - replay latency, record write waiting for the same bank
     - 6 cycles, as specified
     - 6 cycles for slot 0 with a write to slot 4 waiting, and 5 with a write
       to slot 5 (another bank)
     - ``replay_latency``
   * - one 8 KB PDU with both digests and DIF, back to back
     - at most 1,060 cycles
     - 1,055 cycles (``pdu_interval_cycles``)
     - ``workload``

Memory list and the 512x64 check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow never reads the kit's SRAM folder directly. ``scripts/memory_list.tcl``
writes, at build time, every SRAM view of the installed kit except the
withdrawn 512x64 shape, one ``macro view path`` line each, into
``build/flow/memory_list.txt``, and every stage takes its macro views from
that list. ``scripts/check_no_512x64.py`` fails on any instance of the 512x64
in the Verilog netlists, DEF, database or GDS that it is given.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make memory-list``
     - writes the list from ``$PDK_ROOT`` (also run by every flow stage)
   * - ``make check-512x64``
     - checks the synthesized netlist and the placed database (CI)
   * - ``make check-final-512x64``
     - checks the synthesized and routed netlists, the routed DEF and the GDS
       (``make signoff``)
   * - ``make check-flow-cases``
     - shows the check failing on ``tests/cases/flow_bad_512x64.v``, beside
       the floorplan and LEF keep-out checks on their bad cases
