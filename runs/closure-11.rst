Release 1.1 rebuilt on a new machine (run R19), and the task context read path (trials S10, S11)
=================================================================================================

The build folder of R18 was lost with its machine. Run R19 is ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit cefe1ae
into an empty build folder on the replacement machine, at 8 threads. Its
RTL, constraints and flow up to the routed database are those of R18
(commit 36ee92e). It repeats R18 exactly. Every stage gave R18's figures,
and the recording run wrote the same 17 figures into ``runs/signoff.csv``,
which did not change:

.. code-block:: text

   5_groute_before_repair, slow corner: setup WNS -2.072 ns, TNS -170.410 ns, hold WNS -0.166 ns, TNS -2.686 ns
   5_groute, slow corner: setup WNS -0.859 ns, TNS -4.081 ns, hold WNS -0.060 ns, TNS -0.060 ns
   6_final, slow corner: setup WNS -1.687 ns, TNS -105.561 ns, hold WNS 0.027 ns, TNS 0.000 ns
   eco: 874 cells new, moved or resized, 1515 nets routed again
   7_eco_1: setup 0.039 ns, hold -0.078 ns, 1 slew and capacitance misses
   eco: 17 cells new, moved or resized, 31 nets routed again
   7_eco_2: setup 0.055 ns, hold 0.031 ns, 0 slew and capacitance misses
   PASS  slack        39 of 39 items passed, 986 s
   PASS  drc          3 of 3 items passed, 3005 s
   SIGNOFF PASS ragwort_dis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed in this run (``2 of 2 items passed``). The sign-off
figures are R18's: setup +0.055 ns at slow (``tcp_tready`` to
``tcp_tdata[4]``), hold +0.031 ns at fast, port register skew 0.267 ns,
clock slew 75.4 ps at typical, IR drop 0.154% (1.85 mV) at 58.45 mW, 48,860
placed cells and 60.8% utilization after routing, 28 of 30 mutants caught.
The before-and-after table against R16 in ``closure-10.rst`` therefore
holds for R19 as well.

The project's checks that ``make signoff`` runs after the command passed on
R19's result as on R18's: the views with their checks, the floorplan check
(``floorplan check: pass``), the 512x64 check, the spare check
(``check_spares: PASS (40 groups, revision 0x0101)``), the gate-level
``ID`` read (``ID 0x52440101``) and its bad case, the base-layer check's
cases, the scan shift simulation and the four-state simulation.

Release run
-----------

``signoff run signoff/ragwort_dis.toml --release`` from a checkout of
commit cdca221, tagged ``v1.1``, on R19's build folder gave SIGNOFF PASS
with 30 checks passed, the 19 recorded figures among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1178 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ragwort_dis: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC leaves out the kit's extra rules for a design of over
10,000 cells. R19's full run ran them (3,005 s) and passed. Neither run
checks metal density. Commit cdca221 differs from cefe1ae only in the
revision bump's sign-off configuration and the documents, none of which is
an input of the release database.

The revision bump's own sign-off
--------------------------------

``make signoff`` then ran the revision bump (run E1) on a copy of R19's
routed database, as in R18: two nets touched and routed again, no other
net moved, no routing or antenna violation, and timing unchanged
(``functional eco: setup 0.055 ns at slow, hold 0.191 ns at slow and 0.031
ns at fast``). The base-layer check passed (``10 base layers identical;
metal and via layers changed: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3
30/0``), and so did the spare check (``revision 0x0102``) and the
gate-level read (``ID 0x52440102``).

The copy's own sign-off, ``signoff run
signoff/ragwort_dis_revision_0102.toml``, ran next. Its first run, at
commit 1b1d88c on R18's copy, had failed one goal only, ``cells_added`` 2
against 0: the command counts each tie cell that takes over a bit's net as
added, although no instance is new. The goal has allowed 2 since commit
3369ccd. The rerun at that commit on R18 was cut off with its machine, so
R19 is the first whole run of it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 286 s
   PASS  drc          3 of 3 items passed, 3452 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ragwort_dis: 31 passed; not applicable: rebuilt, levels, faults

The ``[frozen]`` table found no change to the base layers, the placement,
the clock tree, the pins, their order or the outline. It counted 2 cells
added, 2 removed, none moved or resized, and 2 nets routed again.

The task context read path (trial S10)
---------------------------------------

Before the ECO, the worst setup path of R18 and R19 runs from a task
context macro's ``A_DOUT`` to its read-data register, about 720 um away.
Run R17 held the hold mux and the register at the pins and overflowed
global route. A query of R19's placed database shows what draws the
registers away. Each register drives three loads: the next flop of its
scan chain, an inverter into the segmenter, and a gate of the memory test
read-back mux. The read-back gates mix the context words with the bank
words and sit east of the keep-out:

.. code-block:: text

   ctx0_rdata[1]  175,677: lv_task[0] 184,669 | _54025_ (inv_1) 192,680 | _58400_ (nand2_1) 1044,673
   ctx0_rdata[22] 410,677: ctx0_rdata[20] 389,650 | _53952_ (inv_1) 422,673 | _58193_ (a221oi_1) 1245,631
   ctx0_rdata[27] 478,658: ctx0_rdata[44] 477,669 | _53932_ (inv_1) 490,654 | _58147_ (nand2_1) 1068,654

The placer puts each register between the segmenter and those gates. S10
tested whether that east load was also the cause of R17's overflow. It is
commit cefe1ae with two changes, in a scratch checkout at 6 threads through
placement and the global route of the congestion map (``make groute``):

- the read-back mux of ``rg_mbist`` combines the two context words and the
  burst state word on a ``keep`` wire of their own (``read_back_west``),
  which then meets the bank words, so synthesis cannot mix them (the same
  function, 731 um2 more cells);
- the hold mux step of run R17 is back in ``flow/global_place.tcl``
  (1,093 cells held at the pins).

The first change worked. Every register now stands at its pin, and its
read-back gate went west with the segmenter's loads:

.. code-block:: text

   ctx0_rdata[12] 306,1145: ctx0_rdata[13] 316,1149 | _41890_ (nand2_1) 318,620 | _54612_ (inv_1) 312,609
   ctx0_rdata[19] 385,1149: ctx0_rdata[20] 396,1145 | _42008_ (nand2_1) 402,627 | _54596_ (inv_1) 401,832

At placement the context path was no longer the worst (+0.027 ns,
``desc_ready`` to ``slot_id[1]``, where R19 has +0.047 ns on
``u_seg.u_ctx0.u_mem`` to ``ctx0_rdata[47]``). Global route overflowed as
in R17, so the east load was not the cause:

.. code-block:: text

   Metal2          307702        164149           53.35%             0 /  3 / 1527
   Metal3          363221        233191           64.20%             4 /  1 / 638
   Metal4          437209        107695           24.63%             1 /  2 / 910
   Metal5          480641        175573           36.53%             5 /  0 / 162
   Total          1588773        680608           42.84%            10 /  6 / 3237
   congestion: 2866 overflowing gcells, 172 of them in the macro rows' mouths and gaps
   Error: global_route.tcl, 69 global route overflows at a channel mouth

Of the 2,866 overflowing gcells, 1,745 lie over the task context pair and
in its channel's two mouths (x below 260 um and 880 to 960 um, y above
1,000 um). Counting the nets that the congestion report names in each
overflowing gcell, by their driver and region, shows what fills them:

.. list-table::
   :header-rows: 1

   * - Driver
     - Pair and channel
     - West mouth
     - Gap mouth
     - Elsewhere
   * - write-side buffers at the mouths
     - 319
     - 705
     - 612
     - 110
   * - context read-data registers
     - 181
     - 536
     - 426
     - 290
   * - inverters and gates that the registers drive
     - 652
     - 502
     - 185
     - 362
   * - context ``A_DOUT`` and the first gates
     - 45
     - 321
     - 184
     - 73
   * - every other net
     - 63
     - 276
     - 142
     - 1,532

A query of the registers' loads in S10 shows why. The hold mux is an
``o21ai`` whose feedback input takes the register's output through an
inverter, and that inverter also feeds the segmenter. The placer put 88 of
the 117 inverters south of the task context pair with the segmenter's
loads, while 111 of the hold muxes they feed stand at the pins:

.. code-block:: text

   ctx0_rdata[19] -> _54596_ (inv_1) -> _54599_ (o21ai_1/A2) at 385,1153
   ctx0_rdata[12] -> _54612_ (inv_1) -> _54614_ (o21ai_1/A2) at 306,1153

So each bit crosses a mouth twice, out on the register's output and back
on the inverted feedback, where R18 had one net per bit (the first gate's
output). The extra 128 or so nets take the tracks that the write side had
in R18. The east load of the read-back mux was not the cause of the
overflow, and neither change of S10 is in the flow or the RTL. 

Trial S11: the hold mux's own inverter
---------------------------------------

S11 is S10 with one more step in ``flow/global_place.tcl``, after the hold
step: every held register's output inverter that feeds a held gate is
copied, and the copy (``hold_feedback_N``, an ``inv_1``) takes the held
gate's input and is held beside it. The original inverter keeps its other
loads. It ran in the same scratch checkout at 6 threads:

.. code-block:: text

   read-data registers: 1093 cells held at their macro pins
   hold feedback: 261 inverters beside their hold mux
   3_place, slow corner
   setup WNS 0.079 ns
   Metal2          307702        153062           49.74%             0 /  1 / 469
   Total          1588773        641892           40.40%             7 /  3 / 890
   congestion: 847 overflowing gcells, 68 of them in the macro rows' mouths and gaps
   Error: global_route.tcl, 69 global route overflows at a channel mouth

The 261 copies cover the banks' hold muxes as well. The overflow fell from
3,237 to 890, and setup at placement rose to +0.079 ns, with the context
path no longer the worst. The feedback nets are gone from the overflowing
gcells (2 entries), but the registers' own nets (886 entries, 718 of them
over the pair and in its mouths) and the write-side nets (945) still
overflow the two mouths. One net per bit out of the channel plus the write
side is more than the mouths carry once the registers stand at the pins,
where R18 had the same count with the first gate's output. The likely difference
left is that each register's output now has several loads outside the
channel, in the segmenter and the read-back mux, whose Steiner trees leave
by both mouths.

Three attempts at the cause (R17, S10, S11) have missed, so the path stays
an open item, carried by the ECO's buffers. A further attempt would need
room in the mouths, which is a floorplan change with its own review.
Neither trial's changes are in the flow or the RTL. S11's are kept as
``trial-s11.patch`` in this folder, written by ``git diff`` in the trial's
checkout. It applies to commit cefe1ae, and S10 is the same without the
hold feedback step.

.. image:: placement-11b.png

The placement picture of S11 looks like S10's. The task context registers
stand along both pin edges of the channel.

.. image:: placement-11.png

The placement picture of S10 shows the task context channel (top left)
with its registers along both pin edges.
What failed or went unchecked
-----------------------------

- S10 and S11 overflowed global route, like R17, and their changes are not in
  the flow or the RTL. The task context read path stays repaired by the
  ECO's buffers. S11, the third attempt, took the overflow to 890 but not
  to 0.
- S10 and S11 ran at 6 threads, not the flow's 8, so their figures are not
  exactly repeatable from a checkout at 8.
- The release run's DRC left out the kit's extra rules, which R19's full
  run ran. Neither checks metal density.
- No spare cell has been used in a fix, so rows V2 to V6 of the review
  table are still covered by no run.
- The mutants 27 and 29 survive, as in R16 and R18.
