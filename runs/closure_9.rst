Closure pass 9
==============

This pass takes route 19 (closure pass 8: the route stage repairs antennas before any hold, and the ECO stages hold the clock trunk wires as FIXED) from its first ECO round to the finished layout and to sign-off. The build folder of closure pass 8's fourth trial (build b5) had survived, so the second and third ECO rounds and the finish stage ran on its first ECO round's database, at the flow's thread counts (12 for the routing stages). Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

The route and first ECO stages of build b5 against the committed scripts
------------------------------------------------------------------------

Build b5's route stage had run from a working copy of flow/route.tcl whose comments differ from those committed in closure pass 8, and its first ECO round from a flow/eco_lib.tcl whose comments differ too; so ``make`` would have run both stages again. The committed flow/eco_lib.tcl differs from the one run only in comment lines (``git diff 913b4e0 6b66725 -- flow/eco_lib.tcl`` changes no other line); the route script that was run was not kept. To show that the committed scripts build the same databases, the two stages were run again in a checkout of commit 4d5ba93 of their own, with its own build folder (build b6, a copy of b5's stages from synthesis to global route), at a lower priority alongside b5's later stages. Both databases came out byte for byte equal to b5's::

    cmp b6/flow/route.odb b5/flow/route.odb    (equal, 150,744,254 bytes)
    cmp b6/flow/eco.odb   b5/flow/eco.odb      (equal, 183,495,405 bytes)

b5's content stamps for the two stages were then written from the committed scripts (``make build/flow/route.digest build/flow/eco.digest``, each dated back before its database), so that ``make`` takes the two databases as built by them.

Second and third ECO rounds and the finish stage
------------------------------------------------

``make layout`` ran the second round (27 minutes), the third (54 minutes, three rounds of its own) and the finish stage (8 minutes). Each stage held the nine trunk wires and found them all with their wires at its start, and every open net step found no open net (build/flow/eco2.log, eco3.log)::

    wires of type FIXED: 9 nets with a non-default rule: net52530 net52531 net52532 clock_trunk_0_net clock_trunk_4_net clock_trunk_3_net clock_trunk_2_net net52529 clock_trunk_1_net; without a wire: 0
    eco2 start: setup slow -0.571 ns (tns -17.0), hold slow 0.138, typ 0.104, fast 0.049 ns
    eco2: 98 buffers moved towards their drivers
    eco2: 39 drive buffers
    [INFO RSZ-0051] Resized 44 instances: 44 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 56 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco2: 466 nets to route again
    eco2: antennas after routing: 6 nets
    eco2: antennas after repair round 1: 0 nets
    eco2: open nets after round 0: 0
    eco2 routed, round 0: setup slow -0.176 ns (tns -0.6), hold slow 0.139, typ 0.103, fast 0.051 ns

    eco3 round 1, routed: setup slow -0.107 ns (tns -0.1), hold slow 0.139, typ 0.103, fast 0.051 ns
    eco3 round 2, routed: setup slow -0.023 ns (tns -0.0), hold slow 0.139, typ 0.103, fast 0.051 ns
    eco3_r3: antennas after routing: 0 nets
    eco3_r3: open nets after round 0: 0
    eco3 round 3, routed: setup slow 0.006 ns (tns 0.0), hold slow 0.139, typ 0.103, fast 0.051 ns

The third round sized 43, 10 and 1 cells up and swapped pins on 45, 22 and 14 cells in its three rounds, and routed 199, 61 and 30 nets again; its second round added one antenna diode. The finish stage released the hold and timed the result (build/flow/final.log)::

    wires of type ROUTED: 9 nets with a non-default rule: ... ; without a wire: 0
    [INFO ANT-0002] Found 0 net violations.
    finish: worst setup at the slow corner 0.006 ns, u_input_stage/_1262_/Q -> u_control/_50815_/D
    finish: worst hold at the slow corner 0.139 ns, u_lane_array/g_lane[3].u_lane/_15716_/Q -> u_lane_array/g_lane[3].u_lane/u_weights/u_macro/B_DIN[16]
    finish: worst hold at the fast corner 0.051 ns, u_lane_array/_1217_/Q -> u_channel_est/_30113_/SCD
    finish: passed

The clock report on the finished database (``make clock-report``)::

    clock report: final at the slow corner, extracted parasitics
    clk      sinks 11679 (12 SRAM pins)  insertion 2.594 ns  skew 0.376 ns  earliest 2.219 ns
    ports    sinks    37  spread 0.013 ns  from 2.548 to 2.561 ns
    clock_report: passed
    clock report: final at the fast corner, extracted parasitics
    clk      sinks 11679 (12 SRAM pins)  insertion 1.236 ns  skew 0.228 ns  earliest 1.007 ns
    ports    sinks    37  spread 0.008 ns  from 1.187 to 1.195 ns
    clock_report: passed

.. list-table:: Route 18 and route 19
   :header-rows: 1

   * - figure
     - route 18 (runs/closure_7.rst)
     - route 19
   * - setup after detailed routing (extracted)
     - -1.257 ns
     - -1.184 ns
   * - setup after the first, second and third ECO rounds
     - -0.560, -0.296, +0.017 ns
     - -0.571, -0.176, +0.006 ns
   * - hold at the fast corner, finished
     - +0.051 ns
     - +0.051 ns
   * - slow-corner insertion after routing, finished
     - 2.561 ns, 2.777 ns
     - 2.599 ns, 2.594 ns
   * - slow-corner skew, finished
     - 0.555 ns
     - 0.376 ns
   * - fast-corner insertion and skew, finished
     - 1.425 ns, 0.416 ns
     - 1.236 ns, 0.228 ns
   * - sample port registers, slow and fast
     - 2.554 to 2.569 ns, 1.196 to 1.205 ns
     - 2.548 to 2.561 ns, 1.187 to 1.195 ns
   * - antenna nets, detailed-route violations, open nets, finished
     - 0, 0, 0
     - 0, 0, 0

The trunk nets kept the wires of the route stage through all three ECO rounds, and the insertion stayed at what detailed routing gave (2.599 to 2.594 ns). This closes the clock report's miss at the slow corner (design review P22). Setup is met by 6 ps at the finish stage, 11 ps less than route 18's margin; the third ECO round's last routing took 22 ps of the 28 ps that its repair had reached.

First sign-off run: spacing misses at a held trunk wire
-------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record JOBS=10`` at commit 93d0c29 (route 19 through ECO round 3 and the finish stage) gave ``SIGNOFF FAIL moab_mud (not signed off): 28 passed; failed: routing, drc``. slack (+0.005755 ns, hold +0.050816 ns), antenna, electrical, clocks, lvs, rtl and ir passed, and the project's own checks in the same command all passed (clock report at both corners, views-check, views-cases, scan shift on five chains with two seeds, xcheck, floorplan). The two failures are five spacing misses at one place (build/signoff/moab_mud/routing/violations.txt and the drc check's lines)::

    Metal Spacing/Metal3: clock_trunk_4_net and u_lane_array/net49199 at 220.340 2046.400 um   (and at 221.050, 221.760)
    Metal Spacing/Metal5: clock_trunk_4_net and net40842 at 222.380 2048.600 um                 (and at 222.620)
    fail rule/M3.b: 1 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (221.05, 2046.40) in moab_mud
    fail rule/M3.e: 1 of '5.17. M3.e Min. space of Metal3 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at (221.05, 2046.40) in moab_mud
    fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (222.38, 2048.60) in moab_mud

The detailed router had counted no violation in any round. A probe decoded the three nets' wires near the place in each stage's database: ``clock_trunk_4_net`` runs on Metal3 at y 2046.66 um from x 215.04 to 222.24 um under its non-default rule (``clock_trunk``: width 0.40 um and spacing 0.42 um on Metal2 to Metal5), and is the same in every ECO database; ``u_lane_array/net49199`` first appears there in the second round's database, on Metal3 at y 2046.24 um from x 220.34 to 221.76 um, and ``net40842`` takes its Metal5 run at y 2048.76 um in the third round's. With the trunk's 0.40 um width the Metal3 gap is 0.42 - 0.20 - 0.10 = 0.12 um; with the layer's default 0.20 um it would be 0.22 um, which meets M3.b. So the router, reading the held trunk wire as FIXED, spaced the nets it routed from it as if it had the default width (design review P33). The route stage, where the trunk wires are ROUTED, left no such miss (route 18, which never held them, passed ``routing`` and ``drc``).

The fourth ECO round
--------------------

flow/eco4.tcl takes the third round's database, makes the trunk wires ROUTED again, and runs the detailed router on the routing as it stands, followed by the antenna rounds and the open net step of the other rounds; the stage stops if the router leaves a violation. A probe of the stage (without its antenna rounds) on a copy of eco3.odb, 12 threads::

    [INFO DRT-0199]   Number of violations = 46.        (the router's first check of the routing as it stands)
    [INFO DRT-0199]   Number of violations = 0.
    eco4: trunk wires changed by the repair: 9 ...; without a wire: 0
    eco4: antennas after routing: 1 nets
    eco4: open nets after round 0: 5 net52530 net52532 clock_trunk_0_net net52529 clock_trunk_3_net
    eco4: open nets after round 1: 0
    detailed route: 0 violations

Read with the rule, the held trunk wires had 46 misses of the rule's spacing against the nets routed in the three ECO rounds (sign-off holds such nets to the LEF's spacing and counted five). The repair rewrote all nine trunk wires and left five trunk nets open, as in the ECO rounds before the hold (P22); the open net step routed them again. A clock report on the probe's database::

    clock report: eco4 at the slow corner, extracted parasitics
    clock report: worst setup slack 0.007 ns, u_lane_array/g_lane[0].u_correlator/_5440_/Q -> u_lane_array/g_lane[0].u_lane/_15270_/D
    clk      sinks 11679 (12 SRAM pins)  insertion 2.597 ns  skew 0.395 ns  earliest 2.201 ns
    ports    sinks    37  spread 0.013 ns  from 2.546 to 2.559 ns
    clock_report: passed

The stage as committed adds the antenna rounds ahead of the open net step. Its first run in the flow stopped in the antenna repair (``[ERROR DPL-0036] Detailed placement failed``), since the third round leaves its fill in place and the diode had no room; the stage now removes the fill first and places it again at the end, as the third round does. Its second run (build/flow/eco4.log)::

    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.
    eco4: trunk wires changed by the repair: 9 net52530 net52531 net52532 clock_trunk_0_net clock_trunk_4_net clock_trunk_3_net clock_trunk_2_net net52529 clock_trunk_1_net; without a wire: 0
    eco4: antennas after routing: 1 nets
    eco4: antennas after repair round 1: 0 nets
    eco4: open nets after round 0: 4 net52530 clock_trunk_0_net net52532 clock_trunk_3_net
    eco4: open nets after round 1: 0
    eco4: antennas at the end: 0 nets
    detailed route: 0 violations

The finish stage on it::

    finish: worst setup at the slow corner 0.007 ns, u_lane_array/g_lane[0].u_correlator/_5440_/Q -> u_lane_array/g_lane[0].u_lane/_15270_/D
    finish: worst hold at the fast corner -0.018 ns, u_lane_array/_1242_/Q -> u_channel_est/_30122_/D
    finish: passed

The trunk nets routed again moved the clock arrivals, and hold at the fast corner was missed by 18 ps. The finish stage printed ``passed`` all the same: its own check does not judge hold (listed as a weakness in the README). The stage therefore gets a hold round of its own.

The fifth ECO round
-------------------

flow/eco5.tcl times the fourth round's database on its own extraction in both modes at every corner and, while hold is missed, repairs it (``repair_timing -hold -hold_margin 0.05`` in ``func`` and in ``shift``, as the third round does), legalizes, routes the changed nets with the trunk wires ROUTED, repairs antennas, checks open nets and times again, in two rounds at most.

A first trial left the trunk wires ROUTED through the round, so that the router would read them with their rule; the router stopped while it routed the round's hold cells (the trial's build/flow/eco5.log, since overwritten by the run below)::

    Error: clock_trunk_1_net 1 pin not visited #guides = 21
    Error: checkConnectivity break, net clock_trunk_1_net
    [ERROR DRT-0206] checkConnectivity error.

The round as committed holds the trunk wires FIXED, as the first three rounds do, so the nets it routes are spaced from them as from wires of the default width (P33); sign-off's routing and drc checks judge the result. Its run (build/flow/eco5.log)::

    eco5 start: setup slow 0.007 ns (tns 0.0), hold slow 0.139, typ 0.084, fast -0.018 ns
    [INFO RSZ-0046] Found 103 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    eco5 round 1, after repair: setup slow 0.007 ns (tns 0.0), hold slow 0.139, typ 0.103, fast 0.051 ns
    eco5_r1: 202 nets to route again
    eco5_r1: antennas after routing: 4 nets
    eco5_r1: antennas after repair round 1: 0 nets
    eco5_r1: open nets after round 0: 0
    eco5 round 1, routed: setup slow 0.007 ns (tns 0.0), hold slow 0.139, typ 0.103, fast 0.023 ns
    detailed route: 0 violations

Sign-off of route 19
--------------------

After the finish stage (setup +0.007 ns at the slow corner, hold +0.023 ns at the fast corner, ``finish: passed``), ``make views``, ``make views-update`` and ``make signoff SIGNOFF_ARGS=--record JOBS=10`` gave ``SIGNOFF PASS moab_mud: 30 passed``, routing and drc among them, so the nets that the fifth round routed with the trunk wires held left no miss; the project's own checks all passed (runs/signoff.rst). The fourth round's trunk routing moved the clock: slow-corner insertion 2.641 ns and skew 0.440 ns (2.594 ns and 0.376 ns after the third round), fast 1.324 ns and 0.325 ns, within 2.7 ns and 0.6 ns.

.. list-table:: Route 19 through its ECO rounds
   :header-rows: 1

   * - after
     - setup (slow)
     - hold (fast)
     - slow insertion, skew
     - sign-off
   * - third ECO round
     - +0.006 ns
     - +0.051 ns
     - 2.594 ns, 0.376 ns
     - FAIL: routing, drc (five spacing misses at a trunk wire)
   * - fourth ECO round
     - +0.007 ns
     - -0.018 ns
     - 2.597 ns, 0.395 ns (the probe of the stage)
     - not run
   * - fifth ECO round
     - +0.007 ns
     - +0.023 ns
     - 2.641 ns, 0.440 ns
     - PASS, 30 checks
