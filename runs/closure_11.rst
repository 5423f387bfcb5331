Closure pass 11
===============

This pass lays out the RTL that mends five defects of release 1.0 (design review P35 to P39). The RTL changes the control unit, the combiner and the register crossing, so every stage is built again from synthesis. The build folder was empty at the start, and each build ran at the flow's own thread counts (4 for placement, tree and global route, 12 for the routing stages). Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

The mended RTL
--------------

- P35: the control unit sorts an event's window ends into n and n + 1 a cycle after the event and sends two member strobes a user (``member``, ``member_next``); the combiner finds or opens an accumulator for each.
- P36: the combiner masks a registered token match with the allocation of its cycle.
- P37: a code change completes only once no window of the user below ``n_new`` is pending.
- P38: the core reset clears the return synchronizer of the register crossing through a reset synchronizer of its own on ``cfg_clk``; an acknowledge holds until ``reg_req`` falls, and the request to the core drops once acknowledged.
- P39: the payload load enable of the register crossing is a flop that the port reset clears.

Each defect has a test that failed on release 1.0's RTL and passes on the mended RTL: sections of the ``same_chip``, ``backpressure``, ``code_change`` and ``core_reset`` runs, and ``make cdc-reset-test`` for P39 (doc/design_review.rst gives each). The bench still has twelve runs. ``make ci-function`` on the merged RTL and tests gave, from ``signoff run --only lock,design,bench,coverage,mutants``::

    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 367 s
    figures: bench_soft_symbols_per_kcycle=13.714 bench_latency_cycles_max=175

with lines 99.6%, branches 99.2%, and 27 of 30 and 16 of 20 mutants. runs/mutants.rst has the later run, after a test for mutant 29 and a proof for mutant 97 (28 of 30, 16 of 20). Synthesis gives 119,100 cells against release 1.0's 115,527.

Placement: the code-write hold
------------------------------

The first placement of the mended RTL read -1.127 ns (TNS -89.2 at the end of the placement repair), with 337 failing endpoints in the control unit. A probe grouped the failing paths by the nets at their ends: 343 started at ``u_control/event_advanced`` and ended at ``current_code``, ``next_code``, ``code_switch``, the table registers and the crossing's ``read_data``. The code-write hold (``user_busy``, a code write waits while its user's window ends are sorted) was the OR of six ``event_advanced`` bits, and it sat in front of ``core_done``, which enables every register write::

    u_control/_55474_/Q (event_advanced[37]) ... u_control/_29773_/Y (sg13g2_nand4_1)  0.944 ns, 1.046 ns slew
    ... u_control/_54052_/D (status[3])                                             slack -1.127

The hold is now a register of its own, loaded from the window ends of the event (commit 6cc832f), which changes no behaviour. The rebuilt placement read -0.524 ns (TNS -6.16), with its worst path from ``u_combiner/member_next`` to the gap flags, and the tree stage -0.487 ns (TNS -1.0) with hold met (+0.047 ns). Route 18's placement and tree stage had read -0.354 ns (TNS -17.2) and -0.883 ns (TNS -11.0).

Global route: the weight macros of lanes 1 and 2
------------------------------------------------

Route 20's global route ended with overflow, where route 18's and 19's had none::

    Metal2          423367        232645           54.95%             0 /  1 / 375
    Metal4          711236        241054           33.89%             0 /  4 / 590
    Total          2484026        999009           40.22%             5 /  6 / 1028
    global route: setup slow -3.514 ns (tns -491.7), hold slow 0.174, typ 0.090, fast 0.007 ns
    routed again: setup slow -2.075 ns (tns -78.3), hold slow 0.124, typ 0.024, fast -0.049 ns
    global route: overflow 836 in 825 congested places

959 of the 1,013 congested places are vertical, and all but four lie between y 1,720 and 2,060 um, the row of the lane 1 and lane 2 weight macros (y 1,741 to 2,045 um, x 221 to 924 um). A probe counted 644 signal nets with pins on both sides of that row on the tree stage's database. 64 of them are detours: a lane 1 flop's output goes through a repair buffer of no unit placed south of the row and comes back north to its loads (``place43162`` at y 1,712 um between ``g_lane[1].u_lane/_12268_`` and ``_15327_`` at y 2,068 um). The mended RTL adds 48 more crossing nets, ``member_next`` from the control unit in the north band to the combiner in the back band. The worst paths at global route are lane 1's (-2.075 ns, ``g_lane[1].u_lane/_15185_`` to ``_15341_``), where those detours lie.

The detour buffers are design review P29. Closure pass 8 left a candidate fix out of the flow (build b4 there): the global placement stage moves each group of cells of no unit, joined through repeaters, whose unit neighbours all belong to one unit, with that unit. It was tried again here, from route 20's global placement input (trial t1 below).

Trial t1, then route 21: the group move in the flow
---------------------------------------------------

Trial t1 ran closure pass 8's change to flow/gplace.tcl, as recorded there, on route 20's synthesis, floorplan and grid, in a checkout and build folder of its own. The timing-driven pass had spread lane 1 from y 1,433 to 2,266 um, across the macro row, before the band assignment squeezed it into 2,055 to 2,666 um::

    band lanes01  g_lane\[1\]     11729 cells from  1433.5- 2266.5 um into  2055.2- 2666.5 um
    cells of no unit: 1938 in 1129 groups; 779 moved with their unit, 1159 in groups between units left in place

.. list-table::
   :header-rows: 1

   * - stage
     - route 20
     - t1 (route 21)
   * - placement
     - -0.524 ns (TNS -6.16)
     - -0.254 ns (TNS -0.29)
   * - tree
     - -0.487 ns (TNS -1.0), hold +0.047 ns
     - +0.029 ns, hold +0.047 ns
   * - nets across the lane 1 and lane 2 weight macros (tree stage)
     - 644, 64 of them detours
     - 562, none a detour
   * - global route, before its repair
     - -3.514 ns (TNS -491.7), overflow 1,028
     - -2.497 ns (TNS -176.2), overflow 0
   * - global route, after its repair
     - -2.075 ns (TNS -78.3), hold -0.049 ns, overflow 836
     - -0.899 ns (TNS -49.2), hold +0.015 ns, overflow 0
   * - global route stage's time
     - 52 minutes
     - 19 minutes

Release 1.0's route 18 read -0.940 ns (TNS -123.6) with no overflow at the same point. Route 20's detailed routing, started before t1 had reached global route, ended its first 20 iterations with 1,954 violations (route 19: 0) and was stopped there. The change is now in the flow (commit 7321e1c), and t1's databases from global placement to global route were taken as route 21's, since the committed script is the one t1 ran; `make` took them by their content stamps and went on with the route stage.

Route 21: detailed routing and the first ECO round
--------------------------------------------------

The route stage converged (``Number of violations = 0`` after its routing and after each antenna round) and left 2 antenna nets (build/flow/route.log)::

    antennas after routing: 178 nets
    antennas after repair round 1: 6 nets
    antennas after repair round 2: 3 nets
    antennas after repair round 3: 2 nets

The first ECO round held the ten wires with a non-default rule (the nine clock trunk nets and one more tree net), found none without a wire, and started from ``routed: setup slow -0.681 ns (tns -23.9), hold slow 0.125, typ 0.031, fast -0.026 ns``, against route 18's -1.257 ns (TNS -59.1) and route 19's -1.184 ns. It changed 295 cells and 788 nets, with 0 detailed route violations, 1 antenna net and no open net::

    eco_cells 295
    eco_nets 788
    droute_violations 0
    antenna_nets 1

A clock report (scripts/clock_report.tcl) run by a probe on a copy of the first round's database, in a folder of its own, passed at both corners::

    clock report: worst setup slack -0.167 ns, u_control/_55274_/Q -> u_control/_52137_/D
    clk      sinks 12008 (12 SRAM pins)  insertion 2.525 ns  skew 0.450 ns  earliest 2.075 ns
    ports    sinks    37  spread 0.012 ns  from 2.440 to 2.452 ns
    clock_report: passed
    (fast) clock report: worst hold slack 0.047 ns, u_channel_est/_32191_/Q -> u_channel_est/_30943_/SCD
    (fast) clk      sinks 12008 (12 SRAM pins)  insertion 1.198 ns  skew 0.243 ns  earliest 0.955 ns

Route 19 read -0.571 ns of setup after its first ECO round.

Route 21: the second ECO round
------------------------------

The second ECO round started from the first's extraction and moved 12 repair buffers towards their drivers, added 10 drive buffers, repaired hold (one endpoint), routed 102 nets again and repaired the 4 antenna nets this left (build/flow/eco2.log)::

    eco2 start: setup slow -0.167 ns (tns -0.6), hold slow 0.155, typ 0.113, fast 0.047 ns
    after repair: setup slow 0.023 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.051 ns
    eco2: antennas after repair round 1: 0 nets
    eco2: open nets after round 0: 0
    eco2 routed, round 0: setup slow -0.130 ns (tns -0.3), hold slow 0.155, typ 0.113, fast 0.047 ns
    detailed route: 0 violations

Routes 18 and 19 read -0.296 ns (TNS -2.1) and -0.176 ns after their second rounds (runs/closure_9.rst).

Route 21: the third ECO round
-----------------------------

The third round took one round of sizing and hold repair, routed 30 nets again and left no antenna or open net (build/flow/eco3.log)::

    eco3 start: setup slow -0.130 ns (tns -0.3), hold slow 0.155, typ 0.113, fast 0.047 ns
    eco3 round 1, after repair: setup slow 0.030 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.051 ns
    eco3 round 1, routed: setup slow 0.030 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.047 ns
    eco3: round 1 routed: worst setup 0.030 ns, worst hold 0.047 ns over both modes
    detailed route: 0 violations

Route 19 read +0.006 ns after its third round.

Route 21: the fourth ECO round
------------------------------

As on route 19, the detailed router, run on the third round's routing with the trunk wires read by their rule, found spacing misses at the held trunk wires (28, against 46 on route 19) and repaired them, rewrote all ten wires with a non-default rule, and left four of them open, which the open net step routed again (build/flow/eco4.log)::

    [INFO DRT-0199]   Number of violations = 28.
    eco4: trunk wires changed by the repair: 10 clock_trunk_3_net clock_trunk_2_net clock_trunk_0_net clock_trunk_1_net clock_trunk_4_net net52920 net52918 net52919 net52921 net52922; without a wire: 0
    eco4: open nets after round 0: 4 clock_trunk_4_net clock_trunk_3_net net52919 net52922
    eco4: open nets after round 1: 0
    eco4: antennas at the end: 0 nets
    detailed route: 0 violations

The fourth round does not time its result; the fifth round's start gives it.

Route 21: the fifth ECO round
-----------------------------

The fourth round cost no hold on route 21, so the fifth round found nothing to repair (build/flow/eco5.log)::

    eco5 start: setup slow 0.035 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.051 ns
    eco5: worst hold over both modes 0.051 ns
    eco5: antennas at the end: 0 nets
    detailed route: 0 violations

Route 19 had read -0.018 ns of hold at the fast corner at this point.

The finish stage then passed on route 21 (build/flow/final.log), and drew runs/layout.png::

    finish: func worst setup at the slow corner 0.035 ns, u_input_stage/_1260_/Q -> u_control/_53888_/D
    finish: func worst hold at the fast corner 0.051 ns, u_channel_est/_32191_/Q -> u_channel_est/_30943_/SCD
    finish: shift worst hold at the fast corner 0.051 ns, u_channel_est/_32191_/Q -> u_channel_est/_30943_/SCD
    finish: passed

Route 21 was built in one ``make layout`` from route 20's synthesis, floorplan and grid and trial t1's global placement to global route, all from the committed scripts, at the flow's thread counts. ``make clock-report`` on the finished database passed at both corners::

    clk      sinks 12008 (12 SRAM pins)  insertion 2.524 ns  skew 0.412 ns  earliest 2.112 ns
    ports    sinks    37  spread 0.011 ns  from 2.435 to 2.446 ns
    clock_report: passed
    (fast) clk      sinks 12008 (12 SRAM pins)  insertion 1.195 ns  skew 0.240 ns  earliest 0.954 ns
    (fast) clock_report: passed

Route 21: the first sign-off
----------------------------

With the views built from this database and committed (commit 7248e7e), ``make signoff SIGNOFF_ARGS=--record JOBS=10`` (commit 5aa4fc6) gave SIGNOFF FAIL on one check, ``electrical``; every other check of ``signoff`` passed, ``routing``, ``drc`` and ``lvs`` among them::

    FAIL  electrical   17 of 19 items passed, 204 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sample_store/u_bank2/u_macro/A_ADDR[4] 0.6706 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_sample_store/u_bank2/u_macro/A_ADDR[4] 0.6706 ns (at most 0.5952)
    SIGNOFF FAIL moab_mud (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The own checks of that command were stopped in ``make views-check``: a file of the ECO stages had been edited while it ran, and the views' dependency on the final database started the first ECO round again in the build folder. The round was stopped during its extraction; its database and those after it were not written, and the first round's content stamp was put back as it had been.

A probe on the finished database, with the flow's extraction, gave the same pin at 0.671 ns. Its driver, ``u_sample_store/u_bank2/place45674`` (``sg13g2_buf_2``, a placement repair buffer fed by a hold cell), stands at (721, 3366) um, north of the macro, whose address pins are on its south edge at y 3,113.7 um. The routed net runs east on Metal5 past the macro's east end (x 924 um), south on Metal4 and back west to the pin, 757 um and 0.155 pF; the driver's own output slew was 0.497 ns. The pin had been over its limit since the route stage: the first ECO round's report before its repair lists it (build/flow/reports/eco_electrical_before.rpt, 0.67 ns), and that round's ``repair_design`` left it. A probe repeated the first round's steps up to and with that repair on the route stage's database (its own extraction, the placement estimate with the SPEF read over it, as flow/eco.tcl does): the pin read 0.670 ns before and after, with its driver still ``sg13g2_buf_2``, while the repair reported 239 slew violations found, 128 cells resized and 104 buffers inserted. Why it passes over this pin was not traced. No stage before sign-off looked at the extraction's electrical limits again (design review P40).

With the driver replaced in the probe, on the same parasitics, the pin read 0.362 ns with ``sg13g2_buf_4``, 0.219 ns with ``sg13g2_buf_8`` and 0.153 ns with ``sg13g2_buf_16``.

The fifth ECO round again: electrical misses
--------------------------------------------

The fifth round now also reads the pins over their Liberty slew and load limits from the timing report on its extraction, and while there are any, sizes each one's driver up within its family until the net has no miss and the slew is at most 90% of its limit, then routes the changed nets as for hold; it stops if a miss is left after its rounds. The finish stage fails on any such pin (flow/electrical.tcl, commit 4a42af7). A cell resized outside the repair left the estimator with nets to update, and the hold repair after it stopped with EST-0104 in a first trial; the estimate is now made again and the extraction read over it before the hold repair.

``make layout`` ran the fifth round and the finish stage again on route 21's fourth round (build/flow/eco5.log, final.log)::

    eco5 start: setup slow 0.035 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.051 ns
    eco5: electrical misses at the start: 1
    eco5: electrical miss slew {u_sample_store/u_bank2/u_macro/A_ADDR[4]} 0.5952 0.6706
    electrical: u_sample_store/u_bank2/place45674 sg13g2_buf_2 -> sg13g2_buf_4
    eco5_r1: 2 nets to route again
    eco5 round 1, routed: setup slow 0.035 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.051 ns
    eco5: round 1 routed: 0 electrical misses
    detailed route: 0 violations
    finish: passed

The two nets were routed with the trunk wires held, as the fifth round routes its hold cells (design review P33); sign-off's ``routing`` and ``drc`` judge them. ``make finish-case`` now runs the finish stage on the route stage's database, which must fail with a setup, a hold and a slew line; it did::

    ok   finish case: FAIL electrical: func slew at u_sample_store/u_bank2/u_macro/A_ADDR[4] is 0.6700 against 0.5952
    ok   finish case: FAIL electrical: func capacitance at u_lane_array/g_lane[2].u_lane/u_weights/u_macro/A_DOUT[9] is 0.0785 against 0.0640
    ok   finish case: FAIL timing: func setup at the slow corner misses by 0.681 ns at u_control/_55238_/D
    ok   finish case: FAIL timing: func hold at the fast corner misses by 0.026 ns at u_control/_54489_/SCD

(and the same electrical and hold lines in ``shift``). The fifth round's check that no miss is left after its rounds was not seen to fail: its one miss was cleared in the first round.

Route 21: the second sign-off and the four-state simulation
-----------------------------------------------------------

With the views built again and committed (commit 44eae48; three Liberty lines changed), the second ``make signoff SIGNOFF_ARGS=--record JOBS=10`` gave::

    PASS  electrical   19 of 19 items passed, 209 s
    PASS  routing      6 of 6 items passed, 609 s
    PASS  drc          3 of 3 items passed, 2390 s
    SIGNOFF PASS moab_mud: 30 passed; not applicable: frozen, levels, faults, record

and every own check passed but one, the project's four-state simulation, ``make xcheck``: Icarus Verilog 13 would not elaborate one line of the control unit's window-number sorting, a two-bit part-select of an array word indexed by loop variables (``error: Array index expressions must be constant here``). The line now takes the same two bits by a size cast (commit 3d925be). Synthesis of the changed RTL, in a checkout of its own, gave a netlist byte for byte equal to route 21's (``cmp``), so no stage after synthesis was built again; ``make xcheck`` then passed (10 soft words and 5 reads checked) and ``make xcheck-cases`` failed on its bad input as it must.


Route 21: sign-off
------------------

The third ``make signoff SIGNOFF_ARGS=--record JOBS=10``, at commit 3d925be, ran synthesis again (the same netlist), took every later stage by its content stamp and gave SIGNOFF PASS (30 checks) with every own check passing, the four-state simulation among them (runs/signoff.rst, Route 21). Setup is met by 0.035 ns and hold by 0.051 ns, against release 1.0's 0.007 ns and 0.023 ns.

A comment of flow/electrical.tcl that gave a cause for the first round's miss was then corrected, since the probe above did not bear it out. This changed the fifth round's content stamp: ``make layout`` ran the fifth round and the finish stage again, and their database, netlist and DEF came out byte for byte equal to those signed off (``sha256sum``). The fourth ``make signoff``, at commit 05db736, gave the same verdict with every own check passing, and ``signoff run --release`` at that commit made it release 1.1 (runs/signoff.rst).
