Closure pass 7
==============

Route 18 is route 13's placement through the tree stage that bands each SRAM clock pin by its own place (design review P25), the global route, route and first ECO stages (runs/closure_6.rst), and now the second and third ECO rounds and the finish stage, all at the flow's own settings and thread counts (12 threads for the routing stages). ``make`` found every earlier stage's content digest unchanged and did not run it again. Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

The second ECO round on route 18
--------------------------------

``make flow-eco2`` ran flow/eco2.tcl, unchanged, from route 18's first-round database in 88 minutes. Its own lines (build/flow/eco2.log)::

    eco2 start: setup slow -0.560 ns (tns -16.3), hold slow 0.155, typ 0.036, fast -0.051 ns
    relocated place43103 (sg13g2_buf_16): detour 876.8 um, slack -0.479 ns
    eco2: 80 buffers moved towards their drivers
    eco2: relocated buffers' detours after legalization: 1122 um in all
    eco2: 31 drive buffers
    eco2: 347 new, resized or moved cells legalized
    eco2: 789 nets to route again
    eco2: antennas after routing: 12 nets
    eco2: antennas after repair round 1: 0 nets
    eco2: open nets after round 0: 6 clock_trunk_0_net clock_trunk_3_net net52529 clock_trunk_1_net net52532 net52530
    eco2: open nets after round 1: 0
    eco2 routed, round 0: setup slow -0.296 ns (tns -2.1), hold slow 0.078, typ -0.046, fast -0.114 ns
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco2: 27 hold cells legalized
    eco2 routed, round 1: setup slow -0.296 ns (tns -2.1), hold slow 0.140, typ 0.102, fast 0.050 ns

The first line is the first timing of route 18 after the first ECO round, which does not time its own result: that round took setup from -1.257 to -0.560 ns on the extraction of the finished routing. The second round took it to -0.296 ns and hold to +0.050 ns, with 0 detailed-route violations and no antenna net. The router again left clock trunk nets open, as on every route since route 11 (design review P22), and the open-net step routed them again.

The third ECO round and the finish stage on route 18
----------------------------------------------------

``make flow-eco3`` ran flow/eco3.tcl, unchanged, from the second round's database in 81 minutes, with two of its three rounds; ``make layout`` then ran the finish stage in 12 minutes. The round's own lines (build/flow/eco3.log, build/flow/final.log)::

    eco3: 0 pins over an antenna ratio at the start:
    eco3 start: setup slow -0.296 ns (tns -2.1), hold slow 0.140, typ 0.102, fast 0.050 ns
    [INFO RSZ-0051] Resized 41 instances: 41 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 45 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco3 round 1, after repair: setup slow -0.002 ns (tns -0.0), hold slow 0.140, typ 0.102, fast 0.051 ns
    eco3_r1: 185 nets to route again
    eco3_r1: antennas after routing: 1 nets
    eco3_r1: antennas after repair round 1: 0 nets
    eco3_r1: open nets after round 0: 7 clock_trunk_0_net clock_trunk_4_net clock_trunk_1_net net52530 clock_trunk_3_net net52529 net52532
    eco3_r1: open nets after round 1: 0
    eco3 round 1, routed: setup slow -0.055 ns (tns -0.2), hold slow 0.140, typ 0.102, fast 0.051 ns
    [INFO RSZ-0051] Resized 18 instances: 18 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 33 instances.
    eco3 round 2, after repair: setup slow 0.097 ns (tns 0.0), hold slow 0.140, typ 0.102, fast 0.051 ns
    eco3_r2: 104 nets to route again
    eco3_r2: open nets after round 0: 0
    eco3 round 2, routed: setup slow 0.017 ns (tns 0.0), hold slow 0.140, typ 0.102, fast 0.051 ns
    finish: worst setup at the slow corner 0.017 ns, u_lane_array/g_lane[0].u_correlator/_5440_/Q -> u_lane_array/g_lane[0].u_lane/_15270_/D
    finish: worst hold at the fast corner 0.051 ns, u_channel_est/_29898_/Q -> u_channel_est/_30497_/SCD

Each round loses 0.05 to 0.08 ns of the repair's setup once routed, so the 0.1 ns margin of the repair is what lets the second round close.

.. list-table::
   :header-rows: 1

   * - route 18, slow-corner setup and fast-corner hold on the extraction of each stage's routing
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - detailed route
     - -1.257
     - -59.1
     -
   * - first ECO round
     - -0.560
     - -16.3
     - -0.051
   * - second ECO round
     - -0.296
     - -2.1
     - +0.050
   * - third ECO round, round 1
     - -0.055
     - -0.2
     - +0.051
   * - third ECO round, round 2; finish stage
     - +0.017
     - 0
     - +0.051
   * - route 17, finish stage
     - +0.002
     - 0
     - +0.052

The clock report on route 18's final database (``make clock-report``, build/flow/clock_slow.log and clock_fast.log)::

    clock report: final at the slow corner, extracted parasitics
    clk      sinks 11679 (12 SRAM pins)  insertion 2.777 ns  skew 0.555 ns  earliest 2.222 ns
    FAIL insertion: 2.777 ns at the slow corner, above 2.70 ns
    ports    sinks    37  spread 0.015 ns  from 2.554 to 2.569 ns
    clock_report: 1 failed
    clock report: final at the fast corner, extracted parasitics
    clk      sinks 11679 (12 SRAM pins)  insertion 1.425 ns  skew 0.416 ns  earliest 1.009 ns
    ports    sinks    37  spread 0.009 ns  from 1.196 to 1.205 ns
    clock_report: passed

Skew now meets its limit at both corners (route 17: 0.753 ns at the slow corner), and insertion misses by 0.077 ns (route 17: 0.259 ns); the cause is in the section on the clock after the ECO rounds below.

Cause of the detour buffers (design review P29)
-----------------------------------------------

The second ECO round moves repair buffers that stand far off the line from their driver to their loads, 80 of them on route 18. Why they stand there was traced on route 18's placement with two probes, neither of which is part of the flow:

1. flow/place.tcl was replayed from route 18's global placement database with 3 threads, writing a database before each of its two legalizations.
2. A probe script listed each buffer and delay cell with its place, its driver's and the median of its loads, on the three databases and on the global placement database, and traced the chains of the worst.

What they showed:

- Legalization is not the cause. Of the 589 buffers and delay cells with a detour of over 100 um at the end of the stage, 587 had it already before the first legalization, and the median move by legalization was 0 um.
- The buffers come from the global placement stage, not the placement stage. ``place43139`` and ``place43103``, two of the worst on route 18 (855 um and 849 um), stand in route 18's global placement database at y 2,056 to 2,060 um, above the weight macros of lanes 2 and 3, while their chains start at combiner gates near y 880 to 900 um and end at combiner gates near y 580 to 800 um. The placement stage's long-wire repair then added two ``wire*`` buffers in each chain to reach them.
- flow/gplace.tcl's first pass is timing driven, and it keeps the buffers of its repairs (build/flow/gplace.log of route 13)::

      [INFO GPL-0101]    Iter: 313, overflow: 0.633, keep resizer changes at: 1, HPWL: 3581076534
      [INFO RSZ-0038] Inserted 9160 buffers in 1837 nets.
      [INFO GPL-0101]    Iter: 1334, overflow: 0.195, keep resizer changes at: 1, HPWL: 4258464038
      [INFO RSZ-0038] Inserted 144 buffers in 143 nets.
      band back     u_combiner      11251 cells from   266.5- 2635.5 um into    11.3-  962.8 um

  The band assignment after it moves the cells of each unit into its band by name. A buffer whose name puts it in no unit, at the top level (``place43139``) or straight under ``u_lane_array`` (``u_lane_array/place48846``), stays where the timing-driven pass put it, next to where its unit stood before the squeeze, and is then given to the band nearest to it.
- Of the 14,056 buffers and delay cells at the end of the replayed stage, 4,353 belong to no unit. They are 214 of the 589 with a detour over 100 um, and 161 of the 188 with a detour over 300 um.

The fix belongs in flow/gplace.tcl: the band assignment can move each buffer of no unit with the unit of its loads, or the first pass can leave its buffers virtual (``-keep_resize_below_overflow 0``, not tried). It is not made in this pass, because a change to the global placement stage rebuilds every stage after it, about eight hours of runs to sign-off.

The clock after the ECO rounds (design review P22)
--------------------------------------------------

The clock report, run by a probe on the second round's database with the kit's extraction (scripts/clock_report.tcl in a folder of its own), no longer passed::

    clock report: eco2 at the slow corner, extracted parasitics
    clk      sinks 11679 (12 SRAM pins)  insertion 2.777 ns  skew 0.555 ns  earliest 2.222 ns
    FAIL insertion: 2.777 ns at the slow corner, above 2.70 ns
    ports    sinks    37  spread 0.015 ns  from 2.553 to 2.568 ns

After detailed routing it had read 2.561 ns. The latest sinks are now the combiner's registers (``u_combiner/_19369_/CLK`` at 2.777 ns, 2.509 ns after detailed routing). Their clock path is the same cells in both databases, and the 0.27 ns comes from the trunk, above all from ``clock_trunk_4`` (0.240 to 0.308 ns) and ``clock_pad_35`` behind ``max_length52554`` (0.335 to 0.462 ns). These are the nets that the router leaves open in every ECO round and that the open-net step routes again (design review P22). Routed again, they keep their length but take more vias and more of the lower layers (probe on both databases, wire by layer from the database):

.. list-table::
   :header-rows: 1

   * - driver
     - after detailed routing
     - after the second ECO round
   * - ``clock_trunk_3``
     - 41 vias, Metal4 1,025 um, Metal5 846 um, 1,656 ohm
     - 84 vias, Metal4 1,037 um, Metal5 725 um, Metal3 56 um, 2,502 ohm
   * - ``clock_trunk_4``
     - 27 vias, Metal4 658 um, Metal5 1,134 um, 1,336 ohm
     - 70 vias, Metal2 186 um, Metal4 513 um, Metal5 1,297 um, 2,311 ohm
   * - ``max_length52554``
     - 20 vias, Metal4 947 um, Metal5 625 um, 1,096 ohm
     - 54 vias, Metal4 932 um, Metal5 942 um, 1,926 ohm
   * - ``max_length52557``
     - 11 vias, Metal4 980 um, Metal5 219 um, 753 ohm
     - 36 vias, Metal2 100 um, Metal4 883 um, Metal5 245 um, 1,276 ohm

The resistances are the extracted totals of each net at the slow corner; the capacitances changed by under 10%. So the open-net step, which routes these nets again in the incremental router, costs the clock about 0.27 ns on the combiner's branch and 0.22 ns on the latest sink (2.561 to 2.777 ns). Every net that the open-net step routed again in the second and third rounds (6 and 7 nets) carries the tree stage's ``clock_trunk`` non-default rule, which 9 nets of the design carry, and the antenna rounds had put diodes on four of them since detailed routing (``clock_trunk_3``: 9 diodes, ``clock_trunk_1``, ``clock_trunk_4`` and ``max_length52554``: one each). Why the incremental router leaves these nets open, and why it then routes them on Metal2 and Metal3 when the clock layers are Metal4 and Metal5, was not traced. A further probe on the third round's database destroyed the wires of ``clock_trunk_4_net``, ``clock_trunk_3_net`` and ``net52532`` between ``global_route -start_incremental`` and ``-end_incremental``, as the open-net step does: their route guides were the same before and after, on Metal4 and Metal5 apart from the pin boxes, so the incremental global route does not route them again, and the runs on the lower layers must be the detailed router's, off its guides (inferred, not traced further). A fix would keep the trunk nets' routing from the route stage through every ECO round: no diodes on them, and their wires left in place.

Sign-off of route 18
--------------------

``make signoff SIGNOFF_ARGS=--record JOBS=10`` at commit 433c3b0 gave SIGNOFF PASS from ``signoff`` (30 checks, runs/signoff.rst, Route 18) with setup +0.017122 ns and hold +0.050869 ns, equal to the finish stage's figures. Of the project's own checks, the clock report fails at the slow corner (insertion 2.777 ns) and all others pass, the scan shift after the missing log of the copied global placement stage was supplied (runs/signoff.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - route 17
     - route 18
   * - setup, sign-off
     - +0.001949 ns
     - +0.017122 ns
   * - hold, sign-off
     - +0.051662 ns
     - +0.050869 ns
   * - clock insertion / skew, slow corner
     - 2.959 / 0.753 ns
     - 2.777 / 0.555 ns
   * - clock insertion / skew, fast corner
     - 1.449 / 0.425 ns
     - 1.425 / 0.416 ns
   * - sample port registers, slow / fast
     - 2.263 to 2.279 / 1.047 to 1.060 ns
     - 2.554 to 2.569 / 1.196 to 1.205 ns
   * - cell area
     - 1,755,207 um2
     - 1,753,700 um2
   * - abutted pair, worst hold (fast)
     - 0.322 ns
     - 0.301 ns

Next: keep the trunk nets' routing through the ECO rounds (P22; the clock read 2.561 ns before them), and move the global placement's buffers of no unit with their units (P29).

