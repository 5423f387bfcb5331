Runs
====

Every run that decided something, newest last. Setup figures are at the slow corner (1.08 V, 125 C, 5% derate, 0.25 ns uncertainty) and hold at the fast corner. Area is the standard-cell area after the stage, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - area (um2)
     - record
   * - trial synthesis
     - synthesis, both lane counts
     -
     -
     -
     -
     -
     - 1,480,386
     - trial_synthesis.rst
   * - place 1
     - placement, electrical repair
     - -2.233
     - -1147.7
     - not run
     -
     -
     - 1,474,938 (floorplan)
     - place_trial.rst
   * - place 2
     - global placement
     - -1.590
     - -519.5
     - not run
     -
     -
     - 1,456,831 (floorplan)
     - place_trial.rst
   * - place 5
     - placement with repair
     - -0.168
     - -0.21
     - -0.257 (ideal clocks)
     -
     -
     - 1,555,993
     - place_trial.rst
   * - clock tree trials
     - clock tree alone, on an earlier global placement
     -
     -
     -
     -
     -
     -
     - clock_tree_trials.rst
   * - clock tree 1
     - setup and hold repair, stopped before its checkpoint
     - -1.500 (in session)
     - -564.9 (in session)
     - met but one endpoint
     -
     -
     -
     - cts_1.rst
   * - clock tree 2
     - clock tree with repair, on place 2
     - -1.971
     - -480.2
     - -0.049 (shift 0.004)
     -
     -
     - 1,675,450
     - cts_2.rst
   * - route 1
     - global route on clock tree 2, stopped
     - -1.971 (clock tree)
     - -480.2 (clock tree)
     - -0.049 (clock tree)
     - 6,555 (5 extra iterations)
     - not run
     - 1,675,450
     - route_1.rst
   * - global route 1
     - global route of place 5, no clock tree
     - not meaningful
     -
     -
     - 10,348
     -
     - 1,555,993
     - groute_place.rst
   * - regions 1 to 3
     - global placement with band regions, stopped
     -
     -
     -
     -
     -
     -
     - regions_trial.rst
   * - region 4
     - global placement with a back-end region, global route
     - not meaningful
     -
     -
     - 124,109
     -
     -
     - regions_trial.rst
   * - clock tree 3
     - clock tree with repair, on place 5
     - -0.875
     - -9.2
     - +0.017
     -
     -
     -
     - cts_3.rst
   * - route 2
     - global route and antenna repair on clock tree 3, stopped
     - -0.875 (clock tree)
     - -9.2 (clock tree)
     - +0.017 (clock tree)
     - 14,341
     - not run
     -
     - walls_trial.rst
   * - keep-out placement
     - placement with repair, global route
     - -0.213
     - -2.1
     - -0.247 (ideal clocks)
     - 4,750
     -
     -
     - walls_trial.rst
   * - clock trees 4 and 5
     - clock tree on the keep-out placement, old and revised script
     - -0.727, -0.499
     - -11.1, -5.9
     - +0.037, +0.017
     -
     -
     -
     - cts_3.rst
   * - east channel
     - placement with repair, global route
     - -1.928
     - -228.5
     -
     - 4,784
     -
     -
     - walls_trial.rst
   * - place 6
     - placement with keep-outs, east channel and band assignment, global route
     - -0.422
     - -10.4
     - -0.263 (ideal clocks)
     - 0
     -
     -
     - walls_trial.rst
   * - clock tree 6
     - clock tree with repair, on place 6
     - -1.255
     - -34.1
     - +0.031
     -
     -
     -
     - cts_3.rst
   * - netlist against RTL
     - ``signoff --only equiv,rtl`` on clock tree 3
     -
     -
     -
     -
     -
     -
     - rtl_check.rst
   * - route 3
     - routed, finished, GDS, full sign-off run
     - -4.531 (sign-off)
     - -632.6 (sign-off)
     - -0.450 fast, -0.978 slow (sign-off)
     - 17
     - 0 (router), DRC deck passed
     - 1,692,719
     - route_3.rst, signoff.rst
   * - timing agreement
     - flow timing session on route 3
     - -4.531
     -
     - -0.450 fast, -0.978 slow
     -
     -
     -
     - timing_agreement.rst
   * - place 7
     - global placement in band regions, placement with repair (corrected estimates)
     - -0.958
     - -95.1
     - -0.270 (ideal clocks)
     -
     -
     - 1,564,666 (global placement)
     - closure_1.rst
   * - clock tree 7
     - clock tree with repair, on place 7
     - -2.396
     - -151.2
     - +0.040
     -
     -
     -
     - closure_1.rst
   * - global route 7
     - global route on clock tree 7, stopped there
     - -5.387 (before repair)
     - -2263.7
     - -0.430 fast, -0.220 slow
     - 9,349
     -
     -
     - closure_1.rst
   * - netlist checks on place 7
     - ``signoff --only equiv,rtl,structure,crossings`` on place.odb
     -
     -
     -
     -
     -
     -
     - closure_1.rst
   * - clock tree 7, band by containment
     - trial clock tree on place 7 with the new band assignment
     - -2.363
     - -161.4
     - +0.040
     -
     -
     -
     - closure_1.rst
   * - band shares trial
     - global placement with more north rows, stopped by GPL-0301
     -
     -
     -
     -
     -
     -
     - closure_1.rst
   * - place 8, clock tree 8
     - second pass to the clock tree (``soft_shift`` registered, bands by containment)
     - -1.814
     - -203.1
     - +0.044
     -
     -
     -
     - closure_1.rst
   * - global route 8
     - global route on clock tree 8, stopped there
     - -22.151 (before repair)
     - -7816.7
     - -0.607 fast, -0.989 slow
     - 88,041
     -
     -
     - closure_1.rst
   * - clock tree trials 8
     - the tree alone on place 8: gate taps, feed repeaters, clock wires as Metal4 and Metal5
     -
     -
     -
     -
     -
     -
     - closure_2.rst
   * - place 9
     - placement with repair, banks in the north group
     - -0.618
     - -39.0
     - -0.272 (ideal clocks)
     - 1,738 (trial route, no tree)
     -
     -
     - closure_2.rst
   * - clock tree 9
     - clock tree with repair, clocks on Metal4 and Metal5
     - -0.619
     - -48.5
     - +0.044
     -
     -
     -
     - closure_2.rst
   * - global route 9a
     - global route with region adjustments over the channels, stopped
     - -4.937 (before repair)
     - -1702.0
     - -0.754 fast
     - 29,799
     -
     -
     - closure_2.rst
   * - route 9
     - global route, detailed route, ECO and final (closure pass 2)
     - -1.982
     - -108.2
     - -0.079 fast
     - 0
     - 0
     - 1,714,488
     - closure_2.rst
   * - sign-off of route 9
     - ``make signoff``; with route 3's pending rows SIGNOFF FAIL, then ``signoff run --record`` with this layout's rows
     - -1.982
     - -108.2
     - -0.079 fast
     - 0
     - 0
     - 1,714,488
     - signoff.rst
   * - ECO trial 9
     - ECO on route 9 with 1.0 ns transition repair and port buffers, stopped in detailed route
     - -1.739 (after repair, before routing)
     -
     -
     -
     - 2,329 (15th iteration)
     -
     - closure_2.rst
   * - place 10 to route 10
     - closure pass 3 started: port buffers, repair to 1.0 ns, test enables repaired; stopped after detailed route (188 antenna nets)
     - -1.062 (global route)
     - -111.3
     - +0.032 fast
     - 0
     - 0
     -
     - closure_2.rst
   * - route 11
     - closure pass 3 with gate drivers beside their gates (160b586), through the ECO; the finish stage stopped on an open clock trunk net; open nets routed again and finished in a side folder
     - -0.516 (final, side folder)
     - -8.7
     - -0.027 fast
     - 0
     - 0
     - 1,734,917
     - closure_3.rst
   * - route 12
     - synthesis to final at 650f127 with the ECO stage of c9df5d4 (token register, gate taps, 300 um tree buffers, 1.0 ns ECO repair, open net check)
     - -0.779
     - -19.4
     - -0.046 fast
     - 0
     - 0
     - 1,741,555
     - closure_3.rst
   * - sign-off of route 12
     - ``make signoff``, then ``signoff run --record`` with signoff/pending rewritten: SIGNOFF OPEN, 27 passed, open antenna, slack, electrical
     - -0.779 (sign-off)
     - -19.4 (sign-off)
     - -0.046 fast (sign-off)
     -
     - 0, DRC deck passed
     - 1,741,560
     - signoff.rst, closure_3.rst
   * - route 13
     - synthesis to final at d0194f2 (registered completion test, write event per antenna, ``scan_en`` tree, SRAM clock pin step, 10% ECO margins, three antenna rounds)
     - -2.645
     - -87.7
     - -0.083 fast
     - 0
     - 0
     - 1,751,573
     - closure_4.rst
   * - sign-off of route 13
     - ``signoff run --only slack,electrical,antenna``: SIGNOFF PARTIAL, all three open; nothing else run
     - -2.645 (sign-off)
     - -84.8 (sign-off)
     - -0.083 fast (sign-off)
     -
     -
     -
     - closure_4.rst
   * - route 14
     - route 13's routed database through the ECO stage with a wire model (estimate under the SPEF), SRAM outputs buffered, setup repair without buffer removal; final
     - -1.057
     - -11.4
     - -0.108 fast
     - 0
     - 0
     - 1,752,830
     - closure_4.rst
   * - sign-off of route 14
     - ``signoff run --only slack,electrical,antenna`` and ``--only drc,lvs,routing``: electrical met (its pending row stale), slack and antenna (5 nets) open; lvs and routing pass
     - -1.057 (sign-off)
     - -11.37 (sign-off)
     - -0.108 fast (sign-off)
     -
     -
     -
     - closure_4.rst
   * - route 15
     - route 13's routed database through the ECO stage as route 14, with the setup repair sizing cells and swapping pins only; final
     - -0.669
     - -12.6
     - -0.067 fast
     - 0
     - 0
     - 1,752,094
     - closure_4.rst
   * - sign-off of route 15
     - ``signoff run --only slack,electrical,antenna``: electrical met (its pending row removed), slack and antenna (3 nets) open; nothing else run on route 15
     - -0.669 (sign-off)
     - -12.58 (sign-off)
     - -0.067 fast (sign-off)
     -
     -
     -
     - closure_4.rst
   * - full sign-off of route 15
     - ``make views``, ``make views-update``, then ``signoff run`` (every check, no ``--record``): SIGNOFF FAIL, 28 passed, slack and antenna open, record failed on one figure; drc, lvs, routing, rtl pass
     - -0.669 (sign-off)
     - -12.58 (sign-off)
     - -0.067 fast (sign-off)
     -
     - 0 (drc passes)
     -
     - closure_5.rst
   * - route 16
     - route 15's ECO database through the second ECO round (78 repair buffers moved onto their lines, 37 drive buffers, 68 hold buffers, hold timed on the finished routing); final
     - -0.129
     - -0.801
     - +0.021 fast
     - 0
     - 0
     - 1,755,027
     - closure_5.rst
   * - sign-off of route 16
     - ``signoff run -j 10 --record``: SIGNOFF FAIL on ``rebuilt`` alone (views not yet written), 27 passed, slack and antenna (1 net) open, hold met; drc, lvs, routing, rtl pass; ``rebuilt`` passed in its own run; runs/signoff.csv renewed
     - -0.129 (sign-off)
     - -0.80 (sign-off)
     - met (sign-off)
     -
     - 0 (drc passes)
     - 1,755,027
     - signoff.rst, closure_5.rst
   * - route 17
     - route 16's second-round ECO database through the third ECO round (35 cells sized up, 34 pin swaps, 2 hold buffers, one hold cell moved to its driver, timed on the finished routing); final
     - +0.002
     - 0
     - +0.052 fast
     - 0
     - 0
     - 1,755,207
     - closure_6.rst
   * - sign-off of route 17
     - ``make signoff SIGNOFF_ARGS=--record JOBS=10``: SIGNOFF PASS (30 passed), runs/signoff.csv renewed; own checks pass except the clock report at the slow corner (insertion 2.959 ns, skew 0.753 ns)
     - +0.002 (sign-off)
     - 0 (sign-off)
     - +0.052 (sign-off)
     -
     - 0 (drc passes)
     - 1,755,207
     - signoff.rst, closure_6.rst
   * - route 18 (global route)
     - route 13's placement, tree stage with each SRAM clock pin banded by its own place (no gate copies), global route with its repairs
     - -0.940
     - -123.6
     - +0.031 fast
     - 0
     -
     -
     - closure_6.rst
   * - route 18 (detailed route)
     - the same, detailed route; clock report passes at both corners (slow insertion 2.561 ns, skew 0.341 ns)
     - -1.257 (extracted)
     -
     -
     -
     - 0
     -
     - closure_6.rst
   * - route 18 (ECO rounds, final)
     - route 18's routed database through the first, second (80 buffers moved onto their lines, 31 drive buffers, 24 hold buffers) and third ECO rounds (two rounds, 59 cells sized up, 78 pin swaps, 1 hold buffer); final; clock insertion at the slow corner 2.777 ns after the trunk nets were routed again
     - +0.017
     - 0
     - +0.051 fast
     - 0
     - 0
     - 1,753,700
     - closure_7.rst
   * - sign-off of route 18
     - ``make signoff SIGNOFF_ARGS=--record JOBS=10`` at 433c3b0: SIGNOFF PASS (30 passed), runs/signoff.csv renewed; own checks pass except the clock report at the slow corner (insertion 2.777 ns, skew 0.555 ns met); scan shift passed once the copied global placement stage's log was supplied
     - +0.017 (sign-off)
     - 0 (sign-off)
     - +0.051 (sign-off)
     -
     - 0 (drc passes)
     - 1,753,700
     - signoff.rst, closure_7.rst
   * - route 18 rebuilt (b0)
     - commit 46b7a97's flow from synthesis on a new machine, through detailed routing: equal to route 18 at global route and at the start of the first ECO round
     - -0.940 (global route); -1.257 (routed, extracted)
     - -123.6; -59.1
     - +0.031 fast
     - 0
     - 0
     -
     - closure_8.rst
   * - global placement trials b1 to b4
     - cells of no unit in the band assignment (design review P29): buffers undone (b1), every such cell to its unit neighbours (b2), groups of one unit (b3), groups joined through repeaters (b4, to detailed routing)
     - b1 -2.742, b2 -0.720, b3 -0.420, b4 -0.349 (placement); b3 -0.910, b4 -0.823 (global route); b4 -1.227 (routed, extracted)
     - b1 -379.5, b2 -25.3, b3 -14.3, b4 -10.0 (placement); b3 -94.7, b4 -67.3 (global route)
     - b3 +0.046, b4 +0.037 fast (global route)
     - 0 (b3, b4)
     - 0 (b4)
     -
     - closure_8.rst
   * - held trunk wires, three trials
     - route 18's routed database through the first ECO round with the clock trunk nets' wires held FIXED: the trunk nets given antenna diodes were left without a wire each time; withdrawn
     -
     -
     -
     -
     - 0
     -
     - closure_8.rst
   * - route 19 (first ECO round)
     - b0's global route database; route stage with three antenna rounds (198 -> 3 nets); first ECO round with the clock trunk wires held FIXED: every trunk wire kept, no open net; clock report passes (slow insertion 2.592 ns, skew 0.373 ns)
     - -1.184 (routed); -0.571 (after the first ECO round)
     - -58.3 (routed)
     - +0.029 fast (routed)
     - 0
     - 0
     -
     - closure_8.rst
   * - route 19 (third ECO round)
     - ECO rounds 2 and 3 and the finish stage with the trunk wires held: all nine kept, clock report passes (2.594 ns, 0.376 ns); sign-off FAIL on routing and drc, five spacing misses at a held trunk wire (design review P33)
     - +0.006
     - 0
     - +0.051 fast
     - 0
     - 5 (routing, drc)
     - 1,751,200
     - closure_9.rst
   * - route 19
     - fourth ECO round (routing repaired with the trunk wires ROUTED, four trunk nets routed again) and fifth (64 hold buffers); SIGNOFF PASS, own checks pass (2.641 ns, 0.440 ns)
     - +0.007
     - 0
     - +0.023 fast
     - 0
     - 0 (drc passes)
     - 1,752,900
     - signoff.rst, closure_9.rst
   * - release 1.0 (route 19)
     - finish stage again with its timing judgement (cff8d71); ``make signoff`` in a clean checkout: SIGNOFF PASS (30 checks), own checks pass; ``signoff run --release``: SIGNOFF PASS (31 checks)
     - +0.007
     - 0
     - +0.023 fast
     - 0
     - 0 (drc passes)
     - 1,752,900
     - signoff.rst, closure_10.rst
   * - route 20
     - the RTL that mends design review P35 to P39, from synthesis; global route with its repairs; detailed routing stopped after its first 20 iterations (1,954 violations), since global route had overflowed
     - -2.075
     - -78.3
     - -0.049 fast
     - 836
     - 1,954 (detailed route)
     - 1,807,375
     - closure_11.rst
   * - route 21 (global route)
     - route 20's synthesis, global placement that moves groups of cells of no unit with their unit (design review P29), placement, tree, global route with its repairs
     - -0.899
     - -49.2
     - +0.015 fast
     - 0
     -
     - 1,796,849
     - closure_11.rst
   * - route 21 (first ECO round)
     - route stage (0 violations, 2 antenna nets), first ECO round on extracted parasitics (295 cells, 788 nets, 1 antenna net, no open net); clock report passes at both corners (probe)
     - -0.167
     - -0.6
     - +0.047 fast
     - 0
     - 0
     -
     - closure_11.rst
   * - route 21 (second ECO round)
     - second ECO round (12 buffers moved, 10 drive buffers, 102 nets routed again, no antenna or open net)
     - -0.130
     - -0.3
     - +0.047 fast
     - 0
     - 0
     -
     - closure_11.rst
   * - route 21 (third ECO round)
     - third ECO round (one round of sizing and hold repair, 30 nets routed again, no antenna or open net)
     - +0.030
     - 0
     - +0.047 fast
     - 0
     - 0
     -
     - closure_11.rst
   * - route 21 (fifth ECO round)
     - fourth ECO round (28 spacing misses at the trunk wires repaired, 4 trunk nets routed again), fifth ECO round (nothing to repair)
     - +0.035
     - 0
     - +0.051 fast
     - 0
     - 0
     -
     - closure_11.rst
   * - route 21
     - finish stage: passed, worst setup and hold in ``func`` and ``shift`` at both corners; views and sign-off not run
     - +0.035
     - 0
     - +0.051 fast
     - 0
     - 0
     -
     - closure_11.rst
   * - route 21, first sign-off
     - views built; ``make signoff`` (5aa4fc6): SIGNOFF FAIL on ``electrical`` alone (one SRAM address pin at 0.671 ns against 0.595 ns); own checks stopped
     - +0.035
     - 0
     - +0.051 fast
     - 0
     - 0 (drc passes)
     - 1,801,570
     - closure_11.rst
   * - route 21 (fifth ECO round again)
     - fifth ECO round with the electrical repair on the extraction (one driver sized up, 2 nets routed again, 0 misses left), finish stage passed; ``make signoff``: SIGNOFF PASS (30 checks), own checks pass but ``make xcheck``, which could not build the RTL
     - +0.035
     - 0
     - +0.051 fast
     - 0
     - 0 (drc passes)
     - 1,801,580
     - closure_11.rst, signoff.rst

   * - route 21 signed off
     - one line of the control unit rewritten for Icarus (3d925be, the same netlist); ``make signoff``: SIGNOFF PASS (30 checks), every own check passes
     - +0.035
     - 0
     - +0.051 fast
     - 0
     - 0 (drc passes)
     - 1,801,580
     - signoff.rst, closure_11.rst
   * - release 1.1 (route 21)
     - a comment of flow/electrical.tcl corrected, fifth ECO round and finish stage built again byte for byte equal (05db736); ``make signoff``: SIGNOFF PASS (30 checks), own checks pass; ``signoff run --release``: SIGNOFF PASS (31 checks)
     - +0.035
     - 0
     - +0.051 fast
     - 0
     - 0 (drc passes)
     - 1,801,580
     - signoff.rst, closure_11.rst
   * - route 21 rebuilt (8c8a269)
     - every stage from an empty build folder in one piece, 4 h 19 min; each stage's figures as route 21's, the picture and the views byte for byte equal; ``make signoff``: SIGNOFF PASS (30 checks), runs/signoff.csv unchanged, own checks pass
     - +0.035
     - 0
     - +0.051 fast
     - 0
     - 0 (drc passes)
     - 1,801,580
     - closure_12.rst, signoff.rst
   * - eco5 round case (1f547e5)
     - fifth ECO round from route 21's fourth, with ``net52919``'s wire taken away after its first detailed routing: the open net step left it open after two rounds, the round went into its new session, which routed it and wrote the round's database; with commit eb45a5a's script the case stopped there
     - +0.035
     - 0
     - +0.051 fast
     -
     - 0 (router)
     -
     - closure_12.rst
   * - thread count probes
     - global placement at 2 threads, route and fifth ECO round at 8, each from route 21's databases: each database byte for byte equal to route 21's
     -
     -
     -
     -
     -
     -
     - closure_12.rst
