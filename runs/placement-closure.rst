Placement timing closure
========================

The trial placement of the full design (run P1) met every register path of
the fabric clock and most of the core, but missed setup by 2.0 ns on two
groups of paths, both inside the retransmit controller.

::

    Startpoint: tcp_tready (input port clocked by clk_core)
    Endpoint: slot_id[0]$_DFF_PN0_
    ... 32 x sg13g2_nand2_1 ...
                                     -2.003   slack (VIOLATED)
    Startpoint: desc_ready$_DFF_PN0_
    Endpoint: u_rtx.queue_slot[155]$_DFFE_PP_
                                     -1.762   slack (VIOLATED)

Both were ripples that the logic itself asked for. The free-slot offer
searched the slot table's next state, so a release and the output handshake
ran into a 32-stage priority chain. The replay queue compacted itself in one
cycle through a gap search along all 32 places. ABC's area script keeps such
searches as chains even when the RTL writes them as reductions, because a
chain is the smallest form.

The fixes went into the RTL, not the flow:

- The free-slot offer reads the registered slot table and this cycle's take,
  in two levels of eight-way priority. A freed slot is offered one cycle
  later. (P2)
- The three 32-bit event counters in the register file carry between 16-bit
  halves through a registered all-ones flag, and the event pulses from the
  far side of the block are registered beside them. The reference tag adds
  its low and high halves in two stages, and a resumed PDU waits one more
  cycle for it. (P3)
- The replay queue stays packed from place 0. A pop moves every entry down,
  a removal moves the entries above the removed one, found by comparing each
  place number with the removed place's binary index, and a new entry goes in
  just above the last one. A pop waits for a cycle without a removal. (P4)

P4 without setup repair showed the next path, from the request register
through the bank arbitration into the record write queue (-1.19 ns), mostly
in unsized cells on long wires. Placement then gained one ``repair_timing``
pass before legalization, which met every path (P5).

::

    3_place, slow corner
    setup WNS 0.075 ns
    setup TNS 0.000 ns
    Startpoint: u_rtx.request_slot[2]$_DFFE_PN0P_
    Endpoint: u_rtx.record_entry[3]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - P1
     - -2.003
     - -95.1
     - free-slot offer
   * - P2
     - -1.095
     - -7.3
     - PDU counter carry
   * - P3
     - -0.929
     - -32.2
     - replay queue gap search
   * - P4
     - -1.188
     - -268.1
     - bank arbitration into the write queue, before setup repair
   * - P5
     - +0.075
     - 0.0
     - the same path, repaired

The global route of P5 has no overflow on any layer, and none in the macro
rows' mouths or the gap between the pairs.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          299033        130777           43.73%             0 /  0 /  0
    Metal3          352035        184510           52.41%             0 /  0 /  0
    Metal4          425322         87206           20.50%             0 /  0 /  0
    Metal5          466112        141362           30.33%             0 /  0 /  0
    congestion: 0 overflowing gcells, 0 of them in the macro rows' mouths and gaps

That route used layer adjustments of 0.3 on Metal2 and Metal3 and 0.15
above. With 0.65 on Metal2 and 0.5 on Metal3 the same placement overflowed in
1,369 gcells, 103 of them at the mouths, mostly where routes cross the
second-row macros, so the lighter adjustments stay until detailed routing
shows whether they are enough.

.. image:: placement.png
   :width: 600

Not checked in these runs: hold (no clock tree yet), the fast corner,
extracted parasitics, and detailed routing.
