Closure pass 12
===============

On two other machines, ``make signoff`` in a clean checkout of commit eb45a5a stopped in the fifth ECO round::

    eco5_r1: open nets after round 2: 1 net52919
    Error: eco5.tcl, 94 1 nets still open after two rounds of routing them again

``net52919`` is one of the ten nets with the tree stage's ``clock_trunk`` non-default rule (from ``clock_trunk_4`` to ``wire52944`` and ``max_length52945``), which the ECO rounds hold as FIXED. The detailed router does not route again, in a session, a net that it has read there as FIXED (design review P22, runs/closure_8.rst). So once the open net step had taken the net's wire away, neither of its two rounds routed it, and the stage stopped (design review P41). This pass rebuilt route 21 from an empty build folder on this machine, changed the fifth round so that it routes such a net in a new session, ran that change in two kept cases, one of which makes the round stop as the other machines' did with the earlier script, ran three stages at other thread counts, and signed the rebuilt layout off. The other machines' logs were not available beyond the lines above. Setup figures are at the slow corner and hold at the fast corner.

Route 21 from an empty build folder
-----------------------------------

``make layout`` ran in a checkout of commit eb45a5a with its fifth round replaced by commit 8c8a269's (the new session only; on the path that the round took here it does the same steps in the same order), with an empty build folder (/var/cache/moab_d0), at the thread counts of flow/flow.mk (4 for placement, tree and global route, 12 for the routing stages). Each stage's log ends at:

.. list-table::
   :header-rows: 1

   * - stage
     - log written
   * - start
     - 19:37
   * - synthesis, floorplan, grid
     - 19:39
   * - global placement
     - 19:54
   * - placement
     - 20:05
   * - tree
     - 20:16
   * - global route
     - 20:33
   * - route
     - 21:21
   * - ECO rounds 1 to 5
     - 22:03, 22:34, 22:59, 23:21, 23:45
   * - finish
     - 23:56

That is 4 h 19 min in one piece. The fifth round and the finish stage ran beside a case run of 6 threads, so their times are longer than on their own.

Every stage logged the figures that runs/closure_11.rst records for route 21 (build/flow/\*.log)::

    band lanes01  g_lane\[1\]     11729 cells from  1433.5- 2266.5 um into  2055.2- 2666.5 um
    cells of no unit: 1938 in 1129 groups; 779 moved with their unit, 1159 in groups between units left in place
    routed again: setup slow -0.899 ns (tns -49.2), hold slow 0.186, typ 0.103, fast 0.015 ns
    global route: overflow 0 in 0 congested places
    antennas after repair round 3: 2 nets
    routed: setup slow -0.681 ns (tns -23.9), hold slow 0.125, typ 0.031, fast -0.026 ns
    eco: 295 new or resized cells
    eco2 routed, round 0: setup slow -0.130 ns (tns -0.3), hold slow 0.155, typ 0.113, fast 0.047 ns
    eco3: round 1 routed: worst setup 0.030 ns, worst hold 0.047 ns over both modes
    eco4: open nets after round 0: 4 net52919 net52922 clock_trunk_4_net clock_trunk_3_net
    eco4: open nets after round 1: 0
    eco5: electrical miss slew {u_sample_store/u_bank2/u_macro/A_ADDR[4]} 0.5952 0.6706
    electrical: u_sample_store/u_bank2/place45674 sg13g2_buf_2 -> sg13g2_buf_4
    eco5_r1: 2 nets to route again
    eco5_r1: open nets after round 0: 0
    eco5: round 1 routed: 0 electrical misses
    finish: func worst setup at the slow corner 0.035 ns, u_input_stage/_1260_/Q -> u_control/_53888_/D
    finish: func worst hold at the fast corner 0.051 ns, u_channel_est/_32191_/Q -> u_channel_est/_30943_/SCD
    finish: passed

Here the fifth round's open net step listed no open net, so it did not reach the new session. The finish stage's picture came out byte for byte equal to runs/layout.png. ``make views`` then wrote LEF and Liberty files byte for byte equal to those in views/ (``cmp``). Why the other machines' fifth round found ``net52919`` open was not traced. The fourth round here also found it open and routed it again, with the trunk wires ROUTED.

The fifth round's new session
-----------------------------

When the only nets that the open net step leaves open are nets with a non-default rule, the fifth round now writes eco5_resume.odb, runs itself again in a new session, and ends once that session has ended (flow/eco5.tcl, commit 8c8a269). The new session takes those nets' wires away before its first detailed routing and routes them. It then repairs antennas, checks open nets, and goes on with the round's timing and any rounds left, and it writes eco5.odb. Any other open net, or the same nets still open in the new session, stops the stage.

Two bad inputs were tried first, and neither reached the first session's failure:

- The fourth round's database with part of ``net52919``'s wire taken off. The fifth round stopped at its first step, the extraction of its input (``Error: extract.tcl, 9 1 drivers partially without parasitics``), as it must for a partly open input. A first cut that took half the wire's paths also took the driver's, and the SPEF then held the net with an empty ``*CONN`` section, which the timing reader refused (STA-1670, syntax error).
- The fourth round's database without ``clock_trunk_3_net``'s antenna diode (``ANTENNA_3``), so that the round's antenna repair would give the held net a diode and take its wire. Without the diode the net breaks no antenna rule (``check_antennas``: 0 violations), so the round would not touch it.

The first kept case, ``make eco5-case-resume``, writes the database that the first session leaves (tests/cases/eco5/resume_open.tcl): the fourth round's database without fill, the ten nets with the rule held FIXED, and ``net52919`` without its wire. It then runs the new session on that database (6 threads here; build/flow/cases/eco5/eco5.log)::

    ok   eco5 case: resume input: net52919 without its wire, 1 signal nets without a wire
    eco5_r1_resumed: 1 nets to route in this session: net52919
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    eco5_r1_resumed: antennas after routing: 0 nets
    eco5_r1_resumed: open nets after round 0: 0
    eco5 round 1, routed: setup slow 0.035 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.051 ns
    eco5: round 1 routed: 1 electrical misses
    eco5 round 2: 1 drivers sized up
    eco5_r2: 2 nets to route again
    eco5_r2: open nets after round 0: 0
    eco5 round 2, routed: setup slow 0.035 ns (tns 0.0), hold slow 0.155, typ 0.113, fast 0.051 ns
    eco5: round 2 routed: 0 electrical misses
    eco5: antennas at the end: 0 nets
    detailed route: 0 violations

The session routed the net with 0 violations, found no open net, and went on with the second round, which sized the SRAM address driver as the first round does on the whole path, and wrote eco5.odb. The case was not timed against the finished layout.

The second kept case, ``make eco5-case-round`` (commit 1f547e5), runs the round from its start on the fourth round's database, through the same script, with one change made by tests/cases/eco5/open_in_round.tcl: right after the first detailed routing of the session, in which the router has read the nets with the rule as FIXED, ``net52919`` loses its wire. ``make eco5-case`` runs both cases. At 12 threads, the routing stages' count (build/flow/cases/eco5_round/eco5.log; 65 minutes beside probes of 2 to 8 threads)::

    ok   eco5 round case: eco5 case: net52919 without its wire after the first detailed routing
    ok   eco5 round case: eco5_r1: open nets after round 0: 1 net52919
    ok   eco5 round case: eco5_r1: open nets after round 1: 1 net52919
    ok   eco5 round case: eco5_r1: open nets after round 2: 1 net52919
    ok   eco5 round case: eco5_r1: nets with a non-default rule left open, routed in a new session: net52919
    ok   eco5 round case: eco5_r1_resumed: 1 nets to route in this session: net52919
    ok   eco5 round case: eco5_r1_resumed: open nets after round 0: 0
    ok   eco5 round case: eco5: round 1 routed: worst hold 0.051 ns over both modes
    ok   eco5 round case: eco5: round 1 routed: 0 electrical misses

The open net step's two rounds of routing left the net open (4 violations, then 0, in each), and the step logged the line with which the stage stopped on the other machines. The round then wrote eco5_resume.odb and started the new session, which read nine trunk wires FIXED and ``net52919`` without a wire, routed it (13 violations, then 0), found no open net, and timed the round at setup +0.035 ns and hold +0.051 ns with no electrical miss. It wrote eco5.odb, took eco5_resume.odb away, and the first session ended with 0. The first session's step into the new one has now run; it ran here on an input made for it, not on a layout of the other machines.

The same case with commit eb45a5a's fifth round script (the case's script run with ``CASE_SCRIPT`` naming that script, beside the other flow scripts of that commit, at 12 threads) stopped as the other machines' runs did; the error names the case's script, which sources the round's::

    eco5 case: net52919 without its wire after the first detailed routing
    eco5_r1: open nets after round 0: 1 net52919
    eco5_r1: open nets after round 1: 1 net52919
    eco5_r1: open nets after round 2: 1 net52919
    Error: open_in_round.tcl, 28 1 nets still open after two rounds of routing them again

So the case fails on the flow that stopped on the other machines and passes on HEAD's.

Thread counts
-------------

openroad runs a command at no more threads than the machine has processors: ``set_thread_count 16`` on this 15-processor machine logs ``Using 15 thread(s)``, and nothing else is said. A machine with fewer than 12 processors therefore runs the routing stages at fewer threads than flow/flow.mk pins. To see whether that could give another machine another layout, three stages were run again here from route 21's databases, each in a folder of its own at another count, and their databases compared with route 21's (``cmp``):

.. list-table::
   :header-rows: 1

   * - stage
     - count of the flow
     - count of the run
     - database
   * - global placement
     - 4
     - 4, with ``OMP_NUM_THREADS=2``
     - equal
   * - global placement
     - 4
     - 2
     - equal
   * - route
     - 12
     - 8
     - equal
   * - fifth ECO round
     - 12
     - 8
     - equal

At these counts the stages' results do not depend on the thread count. The placement, tree, global route and first four ECO stages were not run at other counts. This machine has 15 processors (AMD EPYC, with AVX2 and FMA, without AVX-512) and runs OpenROAD 26Q2 (sha256 of ``openroad.bin`` 612d115f42d6b5f4...) and Yosys 0.69+post. What the other machines have and run was not known here.

Sign-off of the rebuilt layout
------------------------------

``make signoff SIGNOFF_ARGS=--record JOBS=8``, started at commit 8c8a269, took every stage by its content stamp and gave SIGNOFF PASS (30 checks), with runs/signoff.csv unchanged (runs/signoff.rst, Route 21 from an empty build folder). The project's own checks in the same command all passed, with no make error in the run's output: Liberty views within the limit at all three corners, pins, abutment at three corners, the seam's spacing and the kit's deck on the seam strips, the five views bad-input cases failing as they must, the clock report at both corners (slow insertion 2.524 ns, skew 0.412 ns, port spread 0.011 ns; fast 1.195 ns, 0.240 ns, 0.006 ns), scan shift through all five chains, the four-state simulation, the floorplan check and the band check (pockets 61.1% against 59.1%).
