Runs
====

One row per run of the flow that decided something. Setup figures are at
the slow corner (1.08 V, 125 C) with 5% derates and 3% uncertainty. Runs
that reached sign-off give its figures, the others the stage's own, on
placement parasitics and ideal clocks. Hold is judged only after the clock
tree, so it is not given before it. Area is the design area from OpenROAD,
macros (608,572 um2) included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 86149fd
     - global route
     - -2.003
     - -95.1
     - not judged
     - 0
     - not run
     - about 1,220,000
     - ``placement-closure.rst``
   * - P2
     - fa5cefe
     - detailed placement
     - -1.095
     - -7.3
     - not judged
     - not run
     - not run
     - not recorded
     - ``placement-closure.rst``
   * - P3
     - fa5cefe and the counter and reference tag changes of 7e8b5ce
     - detailed placement
     - -0.929
     - -32.2
     - not judged
     - not run
     - not run
     - not recorded
     - ``placement-closure.rst``
   * - P4
     - 7e8b5ce without the setup repair step
     - detailed placement
     - -1.188
     - -268.1
     - not judged
     - not run
     - not run
     - not recorded
     - ``placement-closure.rst``
   * - P5
     - 7e8b5ce
     - global route
     - +0.075
     - 0.0
     - not judged
     - 0
     - not run
     - 1,324,265 (55%)
     - ``placement-closure.rst``

   * - R1
     - 1c4298d and the clock tree stage
     - clock tree, stopped
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
     - ``route-1.rst``
   * - R2
     - 1c4298d and the first routing stages
     - global route
     - -3.393
     - -353.2
     - -1.307 at slow
     - 0
     - not run
     - 1,385,701
     - ``route-1.rst``
   * - R3
     - 40bbd17
     - routed, GDS, full sign-off
     - -2.457
     - -598.8
     - -0.194 at fast
     - 0
     - 0 (router), deck clean
     - 1,403,676 (59%)
     - ``route-1.rst``
   * - R4
     - 0f8def1
     - routed, ECO, GDS, full sign-off
     - -1.368
     - -47.5
     - +0.020
     - 0
     - 0 (router), deck clean
     - 1,405,373 (58%)
     - ``route-2.rst``
   * - R5
     - branch from 0f8def1, channel leaf chains and a two-round ECO
     - routed; ECO stopped
     - -2.600 (routed, flow's extraction)
     - -203.0
     - -0.008 at fast
     - 0
     - 0 (router)
     - 1,405,990 (58%)
     - ``route-2.rst``
   * - C1 to C6
     - f414f58 with flow changes (see the record)
     - clock tree or global route
     - C3: -0.649 after global-route repair
     - C3: -5.4
     - C3: -0.026 at fast
     - C3: 0; C5, C6b: 3,751
     - not run
     - not measured
     - ``closure-3.rst``
   * - R6
     - c038371 (global route 17d1ebc)
     - global route, stopped on 1 overflow after repair
     - -0.114 (tree), -1.854 (global route before repair)
     - -2.8, -174.3
     - -1.422 at fast before repair
     - 1
     - not run
     - 1,443,078 after the tree (59%)
     - ``closure-3.rst``
   * - C7
     - bd2062c with the read mux held two gates deep
     - clock tree, stopped by the -0.25 ns floor
     - -0.447 (tree)
     - -21.0
     - +0.036 at fast (tree)
     - 2,247 (placement map)
     - not run
     - not measured
     - ``closure-4.rst``
   * - C8
     - bd2062c with the mouth buffers spread (c08a0c8's placement)
     - routed (flow's extraction), then one ECO round
     - -2.302 routed, -0.692 after the ECO round
     - -297.2, -22.0
     - -0.310 at fast routed, +0.030 after the ECO round
     - 0
     - 0 (router)
     - 1,460,708 (60%)
     - ``closure-4.rst``
   * - C9
     - 821ced9 with tree buffers moved out of the channels
     - global route
     - -0.616 after global-route repair
     - -70.4
     - -0.988 at fast
     - 0
     - not run
     - not measured
     - ``closure-4.rst``
   * - R7
     - 821ced9, ECO 38df80f (one round)
     - sign-off
     - -0.429 (sign-off)
     - -30.7
     - met, worst +0.017 at fast
     - 0
     - 0 (router), clean (kit's deck)
     - 1,471,898 (60%)
     - ``closure-4.rst``
   * - C10
     - fbf942e (read-data registers behind a clock gate)
     - global route
     - -0.487 after global-route repair
     - -39.6
     - -0.987 at slow (hold repair gave up)
     - 170 before repair, 275 after
     - not run
     - not measured
     - ``closure-5.rst``
   * - R8
     - 818ba42, ECO d3e6827 (two rounds, the first without the delay-cell bar)
     - sign-off
     - -0.620 (sign-off)
     - -30.3
     - met, worst +0.034 at fast
     - 0
     - 0 (router), clean (kit's deck)
     - 1,462,102 (60%)
     - ``closure-5.rst``
   * - R9
     - dab9f22 (skid entry, chain ends, datapath registers moved below bank 1)
     - global route, stopped before repair
     - -8.257 before repair
     - -3049.3
     - -1.990 at slow before repair
     - 8,961 before repair
     - not run
     - not measured
     - ``closure-6.rst``
   * - R10
     - f2d6675 (skid entry with the review fixes not yet in, chain ends, mouth buffers by 8)
     - ECO round 2, stopped before sign-off
     - -0.691 after ECO round 2 (flow's extraction)
     - -4.2
     - met, worst +0.033 at fast
     - 0
     - 0 (router)
     - not measured
     - ``closure-6.rst``
   * - R11
     - abad686 (second gate and register of each read-data path held at the pin, read strobes held)
     - global route, stopped for overflow
     - -3.049 before repair
     - -280.3
     - -1.129 at slow before repair
     - 3,528
     - not run
     - not measured
     - ``closure-7.rst``
   * - R12
     - 5d08240 (R11 with the clock gates split at bank 1)
     - global route, stopped for overflow
     - -3.302 before repair
     - -295.5
     - -0.095 at fast before repair
     - 3,112
     - not run
     - not measured
     - ``closure-7.rst``
   * - R13
     - d2244ca (hold mux back to the placer, split clock gates)
     - sign-off
     - -0.632 (sign-off, ECO round 3)
     - -1.6
     - met, worst +0.032 at fast
     - 0
     - 0 (router), clean (kit's deck)
     - 1,468,659 (60%)
     - ``closure-7.rst``
   * - R14
     - 7fc63f2 (R13 with the long-net step in the ECO)
     - sign-off
     - -0.003 (sign-off, ECO round 3)
     - -0.003
     - met, worst +0.032 at fast
     - 0
     - 0 (router), clean (kit's deck)
     - 1,472,134 (60%)
     - ``closure-7.rst``
   * - R15
     - 7078b29 (R14's databases to detailed routing, the ECO with buf_8 beside weak drivers)
     - sign-off
     - -0.053 (sign-off, ECO round 3)
     - -0.053
     - met, worst +0.032 at fast
     - 0
     - 0 (router), clean (kit's deck)
     - 1,472,535 (60%)
     - ``closure-7.rst``
   * - T2
     - e76befa (R15's databases to detailed routing; ECO judged in the functional view)
     - ECO
     - +0.023 (flow, round 3; round 2 kept)
     - 0
     - met, worst +0.026 at fast
     - 0
     - not run
     - not recorded
     - ``closure-8.rst``
   * - T3
     - e6ae1a9 (as T2, with Liberty limits and a 2% margin in the ECO)
     - ECO, sign-off timing checks
     - +0.050 (sign-off, ECO round 3)
     - 0
     - met, worst +0.030 at fast
     - 0
     - not run
     - 1,472,685 (60%)
     - ``closure-8.rst``
   * - R16
     - e6ae1a9 (clean checkout, empty build folder)
     - sign-off, SIGNOFF PASS
     - +0.050 (sign-off, ECO round 3)
     - 0
     - met, worst +0.030 at fast
     - 0
     - 0 (router), clean (kit's deck)
     - 1,472,685 (60%)
     - ``closure-8.rst``
   * - S9
     - 420e4a3 without the revision cells and the hold mux step, on R16's
       synthesized netlist
     - global route with repair (trial)
     - -0.592 (global route, after repair; R16 -0.964)
     - -4.1 (R16 -5.2)
     - met, worst +0.007 at fast
     - 0 (38.27% used; R16's placement 37.99%)
     - not routed
     - 1,392,641 (57%) at placement; R16 1,381,455
     - ``closure-9.rst``
   * - R17
     - e8035c2 (clean checkout, empty build folder), with the revision cells
       and the hold mux step
     - global route, stopped: overflow after repair
     - -3.261 (global route, before repair)
     - -354.5
     - -0.341 at fast, before repair
     - 3,103 (44.79% used)
     - not routed
     - not recorded
     - ``closure-9.rst``
   * - R18
     - 36ee92e (clean checkout, empty build folder), release 1.1
     - sign-off, SIGNOFF PASS
     - +0.055 (sign-off, ECO round 2)
     - 0
     - met, worst +0.031 at fast
     - 0 (39.68% used)
     - 0 (router), clean (kit's deck)
     - 1,483,660 (60.8%)
     - ``closure-10.rst``
   * - E1
     - revision bump on a copy of R18's database, in its make signoff
       (36ee92e), and on R19's with its own sign-off, SIGNOFF PASS (cefe1ae)
     - functional ECO, 2 nets routed again
     - +0.055
     - 0
     - met, worst +0.031 at fast
     - not run
     - 0 (router)
     - 1,483,660 (60.8%)
     - ``closure-10.rst``
   * - R19
     - cefe1ae (clean checkout, empty build folder, new machine), release
       1.1 as R18
     - sign-off, SIGNOFF PASS
     - +0.055 (sign-off, ECO round 2)
     - 0
     - met, worst +0.031 at fast
     - 0 (39.68% used)
     - 0 (router), clean (kit's deck)
     - 1,483,660 (60.8%)
     - ``closure-11.rst``
   * - S10
     - cefe1ae with the memory test read-back split and the hold mux step,
       6 threads
     - global route of the congestion map, stopped: overflow
     - +0.027 (placement; R19 +0.047)
     - 0
     - not judged
     - 3,237 (42.84% used)
     - not routed
     - not recorded (synthesis 698,145 um2 of cells, R19 697,414)
     - ``closure-11.rst``
   * - S11
     - as S10, with an inverter of its own beside each hold mux, 6 threads
     - global route of the congestion map, stopped: overflow
     - +0.079 (placement; R19 +0.047)
     - 0
     - not judged
     - 890 (40.40% used)
     - not routed
     - not recorded
     - ``closure-11.rst``
   * - R20
     - 57d34d6, release 1.2: base tree from an empty build folder at
       eaabb2c (stamps and outputs equal to R19's), change list, sign-off
     - sign-off, stopped: LVS, 9 opens (the change list's new nets
       unrouted)
     - +0.055 (ECO, new nets without parasitics)
     - 0
     - not judged
     - not run
     - 0 (router), LVS 9 opens
     - 1,483,660 (60.8%)
     - ``closure-12.rst``
   * - E2
     - e51e979, the change list with the incremental route started first
     - functional ECO, stopped: 1 antenna violation (``data_ack_west``,
       Metal4 cumulative ratio 377 against 200)
     - not timed
     - 0
     - not judged
     - not run
     - 0 (router), 1 antenna
     - 1,483,660 (60.8%)
     - ``closure-12.rst``
   * - E3
     - 62cdfdb, as E2 with jumper repair in the incremental route
     - functional ECO, stopped: 2 antenna violations, 254 untouched nets
       moved
     - not timed
     - 0
     - not judged
     - not run
     - 0 (router), 2 antenna
     - 1,483,660 (60.8%)
     - ``closure-12.rst``
   * - R21
     - 4474632, release 1.2 on R20's base, the g17 ``inv_4`` on the long
       leg
     - sign-off, SIGNOFF PASS (floorplan check corrected at 7e1653c)
     - +0.055 (sign-off)
     - 0
     - met, worst +0.031 at fast
     - not run (34 nets routed again)
     - 0 (router), clean (kit's deck)
     - 1,483,660 (60.8%)
     - ``closure-12.rst``
   * - T1
     - 8a2def8 and 7f5a059 with the estimate of 8e87c3c, without its edge
       limit and buffer runs
     - global route with repair
     - -0.405
     - -3.2
     - +0.199 at slow
     - 0
     - not routed
     - 1,466,152 (60%)
     - ``closure-13.rst``
   * - T2
     - 8e87c3c
     - detailed route (``6_final``, no timing ECO)
     - -0.200
     - -0.2
     - +0.006 at fast
     - 0
     - 0 (router)
     - 1,480,150 (61%)
     - ``closure-13.rst``
   * - T3
     - 503e067 (channels balanced on ``read_done``)
     - global route with repair
     - -0.177
     - -0.5
     - +0.087 at slow
     - 0
     - not routed
     - 1,469,766 (60%)
     - ``closure-13.rst``
   * - T4
     - c200fb0
     - detailed route (``6_final``, no timing ECO)
     - -0.071
     - -0.1
     - -0.028 at fast
     - 0
     - 0 (router), 7 antenna nets left
     - 1,480,044 (61%)
     - ``closure-13.rst``
   * - T4, ECO
     - T4's ``6_final`` with the timing ECO of c200fb0
     - timing ECO, two rounds, GDS
     - +0.153 (flow)
     - 0
     - +0.032 at fast (flow)
     - 0
     - 0 (router), 1 capacitance miss at ``A_DOUT[56]`` of the high context word
     - not recorded
     - ``closure-13.rst``
   * - T4e
     - T4's ``6_final`` with the timing ECO of 433fe8d
     - timing ECO, two rounds
     - +0.126 (flow)
     - 0
     - +0.032 at fast (flow)
     - 0
     - 0 (router), 0 antenna, 0 slew and capacitance misses
     - not recorded
     - ``closure-13.rst``
   * - E4
     - T4's released database with ``eco/revision_0201`` and ``flow/release.mk`` of fedf2dc
     - functional ECO and its checks, no sign-off
     - +0.153 (flow)
     - 0
     - +0.032 at fast (flow)
     - 0
     - 0 (router), 0 antenna
     - unchanged
     - ``closure-13.rst``
   * - T5
     - 417d679 (clean clone, empty build folder, ``make signoff``)
     - timing ECO round 1 (+0.162 ns, 4 slew and capacitance misses), then stopped in round 2 by a command meant for T4e
     - +0.144 (``6_final``, no ECO)
     - 0
     - +0.010 at fast
     - 0
     - 0 (router), 5 antenna nets left
     - 1,484,557 (61%)
     - ``closure-13.rst``
   * - R22
     - 046277d (clean clone, empty build folder, ``make signoff
       SIGNOFF_FLAGS=--record``)
     - sign-off, SIGNOFF FAIL on two stale IR feed points alone (corrected
       at 8df6227, where ``--only ir`` passes on R22's database); ECO 66 +
       7 cells, 129 + 14 nets
     - +0.105 (sign-off); +0.144 at ``6_final``, +0.006 at ``5_groute``
     - 0
     - +0.031 at fast (sign-off)
     - 0
     - 0 (kit's deck), LVS clean
     - 1,486,054 (61%)
     - ``closure-14.rst``
   * - R22b
     - 8a512f8 (clean clone, ``make signoff`` on a copy of R22's
       ``build/flow``, no stage built again)
     - sign-off of R22's database with the corrected feed points, SIGNOFF
       PASS (30 checks, the 19 recorded figures among them)
     - +0.105 (sign-off)
     - 0
     - +0.031 at fast (sign-off)
     - 0
     - 0 (kit's deck), LVS clean
     - 1,486,054 (61%)
     - ``closure-14.rst``
   * - T6
     - c44274d's RTL with the first form of the memory test repair
       (scratch clone, ``make route``)
     - detailed route; two misses at ``6_final``, the E0 to E1 replay
       address and the ``mbist_en`` input stage, the second moved off the
       port path at e56e9bb; ECO not run
     - -0.024 at ``6_final``, -0.093 at ``5_groute``
     - -0.040
     - +0.010 at fast (``6_final``)
     - 0
     - 0 (router), 4 antenna nets left
     - 1,516,234 (62%)
     - ``closure-15.rst``
   * - R23
     - e56e9bb (clean clone, empty build folder, ``make signoff
       SIGNOFF_FLAGS=--record``)
     - sign-off, SIGNOFF PASS (29 checks); the project's checks and the
       late-change path pass; ``make signoff`` ended on the congestion
       picture for want of ``xvfb-run``, drawn afterwards; ECO 105 + 6
       cells, 204 + 12 nets
     - +0.137 (sign-off); -0.055 at ``6_final``, -0.118 at ``5_groute``
     - 0
     - +0.032 at fast (sign-off)
     - 0
     - 0 (kit's deck), LVS clean
     - 1,515,383 (62%)
     - ``closure-15.rst``
   * - R24
     - 716647c (clean clone, empty build folder, ``make signoff
       SIGNOFF_FLAGS=--record``)
     - sign-off, SIGNOFF PASS (29 checks); the project's checks pass; ECO
       97 cells, 202 nets in one round
     - +0.098 (sign-off); -0.362 at ``6_final``, -0.165 at ``5_groute``
     - 0
     - +0.036 at fast (sign-off)
     - 0
     - 0 (kit's deck), LVS clean
     - 1,518,127 (62%)
     - ``closure-16.rst``
   * - R25
     - d8bdd40 (clean clone, empty build folder, empty HOME, no X server,
       ``make signoff SIGNOFF_FLAGS=--record``)
     - sign-off, SIGNOFF PASS (29 checks); the project's checks pass; the
       congestion picture drawn on Qt's offscreen platform; every figure
       and picture the same as R24's
     - +0.098 (sign-off); -0.362 at ``6_final``, -0.165 at ``5_groute``
     - 0
     - +0.036 at fast (sign-off)
     - 0
     - 0 (kit's deck), LVS clean
     - 1,518,127 (62%)
     - ``closure-17.rst``
   * - R26
     - b71e024 (as R25, on a second machine without ``xvfb-run``)
     - sign-off, SIGNOFF PASS (29 checks); the project's checks pass; every
       figure and picture the same as R24's
     - +0.098 (sign-off); -0.362 at ``6_final``, -0.165 at ``5_groute``
     - 0
     - +0.036 at fast (sign-off)
     - 0
     - 0 (kit's deck), LVS clean
     - 1,518,127 (62%)
     - ``closure-17.rst``

The flow for P1 to P5 runs at 8 threads, and two runs of P1 from an empty
build folder gave the same results.
