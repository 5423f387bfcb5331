Closure pass 5
==============

Route 16 is route 15's ECO database (``eco.odb``, unchanged) taken through a new second ECO round (flow/eco2.tcl) and the finish stage, at the flow's thread count for routing (12). The earlier stages were not run again: ``make`` found their content digests unchanged. Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

Full sign-off run on route 15
-----------------------------

Before the new round, route 15's views were built (``make views``) and copied into views/ (``make views-update``), and ``signoff run signoff/moab_mud.toml -j 8`` ran on route 15 in a folder of its own, without ``--record``.

It gave SIGNOFF FAIL, with 28 checks passed, ``slack`` and ``antenna`` open on their pending rows, and ``record`` failed on one figure (``excepted_endpoints: 15212, recorded as 15152 (within 0.02)``; runs/signoff.csv is route 12's). ``drc`` passed (3 of 3 items, density not checked, the SRAMs black boxes), as did ``lvs``, ``routing``, ``rtl``, ``ir``, ``electrical``, ``clocks``, ``rebuilt`` (route 15's own views) and every other check. The figures::

    figures: bench_soft_symbols_per_kcycle=13.714 bench_latency_cycles_max=175 synth_cells=1.1553e+05
      die_area_um2=4.1137e+06 core_area_um2=4.0094e+06 cell_area_um2=1.7521e+06 wire_length_um=6.952e+06
      power_mw=132.65 period_ns=7.14 setup_slack_ns=-0.66865 hold_slack_ns=-0.066735 timed_endpoints=55863
      exceptions=20 excepted_endpoints=15212 max_delays_ns=81.42

The open items were those of the partial run in runs/closure_4.rst: setup -0.669 ns (82 endpoints), hold -0.067 ns at the fast corner in ``func`` and ``shift`` (60 endpoints), and 3 antenna nets. ``drc`` took 6,597 s from the start of the run, on a machine shared with the ECO run below. This is the first layout since route 12 on which DRC and LVS were run to the end.

What route 15 left
------------------

The worst setup paths of route 15, read in a session on its final database with its extracted SPEF (82 failing endpoints), fall into three kinds:

- A repair buffer far off the line from its driver to its loads, across one or two weight macros (design review P29). On the worst path, ``place40767`` (``sg13g2_buf_16``) stood at y 1724 um, below the weight macros of lanes 1 and 2 (y 1741 to 2045 um), while its driver ``_14651_`` (``sg13g2_nand2b_2``) stood at y 2098 um and its only load, the flop ``_15664_``, at y 2060 um; the gate drove 215 fF with 1.05 ns of transition. 9 of the 20 worst endpoints passed such a buffer, with detours of 340 to 850 um (``place40767``, ``place40674``, ``place40970``, ``u_lane_array/place49206``, ``place42286``, ``place51021``, ``place42285``). The same buffers stood at the same places in route 13's placement, clock tree, global route and routed databases, so the detour comes from the placement stage.
- A weak complex gate of which the kit has one size, on a long wire: in the control unit ``_40427_`` and ``_40689_`` (``o21ai_1``, 55 fF, 0.85 ns of transition, 0.72 ns of delay), in lane 3 ``_09365_`` (``xnor2_1``, 62 fF, 0.81 ns). Sizing cannot mend them.
- Logic depth with clock skew against it, such as lane 3's window logic from ``_15668_`` (about 25 gates) with its launch clock 0.36 ns later than its capture clock.

The hold miss of route 15 (-0.067 ns, a scan path from the estimator into the combiner) came after the ECO stage's hold repair, which had left none: its open net step routed ``clock_trunk_0_net`` and ``clock_trunk_4_net`` again afterwards, and nothing timed the result (design review P30).

The second ECO round
--------------------

flow/eco2.tcl, with its procedures in flow/eco_lib.tcl, works on the first round's database:

1. Extraction of ``eco.odb`` in a session of its own; the placement estimate, then that SPEF, then the constraints, as in the first round.
2. Buffer moves: each signal buffer whose detour is over 100 um and whose output has under 0.1 ns of setup slack goes to a third of the way from its driver to the median of its loads, and is legalized with every other cell locked.
3. The estimate and the SPEF are read again: the moves leave nets marked for a new estimate outside a repair, and the next repair stopped on that (``[ERROR EST-0104] inconsistent parasitics state``, the first attempt of this run). The moved buffers' nets therefore keep their old SPEF until the next extraction: moving a cell does not make the timer estimate its nets again (a probe on route 15's final database kept the worst path at -0.669 ns after its buffer was moved and ``repair_design`` had run).
4. Drive buffers: on each path with negative setup slack, a driver that is not a buffer or inverter and has over 0.5 ns of output transition gets a ``sg13g2_buf_8`` at its pin, unless a moved buffer is on its net. The electrical repair, setup sizing and pin swaps, and hold repair in ``func`` and ``shift`` follow, as in the first round.
5. Legalization, routing of the changed nets, antenna rounds and the open net check, as in the first round.
6. Hold on the finished routing: the open net check has just extracted the database, so its SPEF is read, and hold is timed in both modes at all three corners. While it is missed, hold is repaired, routed, antennas repaired and open nets checked again, in two rounds at most.

In a probe on route 15's final database with its fillers removed, timed on placement estimates alone, moving 29 buffers by these rules took the total negative slack from -14.2 to -10.5 ns (worst -0.466 to -0.415 ns), and 29 drive buffers then to -7.0 ns. The probe was not routed.

Route 16
--------

``make build/flow/eco2.odb`` ran the new round from route 15's ``eco.odb``, and ``make build/flow/final.odb`` the finish stage; the first attempt of the round stopped on EST-0104 (above) and was run again with the fix. The round's own lines (build/flow/eco2.log)::

    eco2 start: setup slow -0.669 ns (tns -12.6), hold slow 0.139, typ 0.024, fast -0.067 ns
    eco2: 78 buffers moved towards their drivers
    eco2: relocated buffers' detours after legalization: 1484 um in all
    eco2: 37 drive buffers
    after repair: setup slow -0.656 ns (tns -1.3), hold slow 0.139, typ 0.109, fast 0.050 ns
    eco2: 267 new, resized or moved cells legalized
    eco2: 601 nets to route again
    eco2: antennas after routing: 17 nets
    eco2: antennas after repair round 3: 1 nets
    eco2: open nets after round 0: 5 net52533 clock_trunk_0_net clock_trunk_3_net net52531 clock_trunk_1_net
    eco2: open nets after round 1: 0
    eco2 routed, round 0: setup slow -0.129 ns (tns -0.8), hold slow 0.133, typ 0.107, fast 0.021 ns
    eco2: worst hold over both modes and three corners 0.021 ns

The line "after repair" still shows the old worst path, because the moved buffers' nets keep their old SPEF until the extraction after routing. Of the 78 moved buffers, 74 came within 50 um of their line after legalization; ``place49215`` (468 um), ``wire53413`` (348 um), ``place43268`` (246 um) and ``place43748`` (120 um) did not, since their drivers or loads were moved too. The electrical repair found 31 slew, 21 fanout and 1 load violation, resized 17 cells and added 30 buffers; the setup repair sized 39 cells up and swapped pins on 35; the hold repair added 68 buffers (85 endpoints on the old SPEF). Detailed routing ended with 0 violations. The open net step again routed clock trunk nets (``clock_trunk_0_net``, ``clock_trunk_1_net``, ``clock_trunk_3_net`` and two wire buffers' nets on the trunk), but hold was then timed on the extraction of the finished routing, was met, and no hold round was needed.

.. list-table::
   :header-rows: 1

   * - figure, finish stage
     - route 15
     - route 16
   * - setup WNS / TNS, slow (ns)
     - -0.669 / -12.6
     - -0.129 / -0.801
   * - hold WNS, fast (ns), func and shift
     - -0.067 / -0.067
     - +0.021 / +0.021
   * - antenna nets
     - 3
     - 1
   * - cell area (um2)
     - 1,752,094
     - 1,755,027

The finish stage of route 16::

    finish: worst setup at the slow corner -0.129 ns, u_lane_array/g_lane[3].u_lane/_15897_/Q -> u_lane_array/g_lane[3].u_lane/_15628_/D
    finish: worst hold at the fast corner 0.021 ns, u_lane_array/_1246_/Q -> u_channel_est/_30126_/D

The worst setup path now starts in lane 3's register ``_15897_``, whose output passes three fanout buffers, one of them ``fanout54029``, a ``sg13g2_buf_1`` from this round's electrical repair that drives 125 fF with 0.79 ns of transition (0.64 ns). That buffer was sized on a placement estimate of its new net and was not looked at again after routing. The remaining antenna net is ``res_h_init[0]``, at 332 on Metal2 at a hold cell's input (``hold54064/A``), which three rounds of diodes did not bring under 200. In the ECO's report the diode-protected ratio applies to that pin only from Metal3 on, so the diodes join its Metal2 piece only above it.

Sign-off of route 16
--------------------

``make views`` and ``make views-update`` built route 16's views; ``signoff run signoff/moab_mud.toml -j 10 --record`` ran in a folder of its own, started before the views were written, so its ``rebuilt`` item found no LEF (an error of that run), and ``signoff run --only lock,rebuilt`` then passed in another folder once they were. The run is described in runs/signoff.rst. ``slack``: setup -0.12937 ns at the slow corner (14 of 23,850 endpoints, 0.8012 ns in all), and every hold item passed, in ``func`` and ``shift`` at all three corners. ``antenna``: 1 net. ``electrical``, ``routing``, ``lvs``, ``rtl`` and ``ir`` passed. ``drc`` passed (4,583 s; density not checked, the SRAMs black boxes), and so did every other check; the verdict was SIGNOFF FAIL on ``rebuilt`` alone (27 passed, ``antenna`` and ``slack`` open).

The project's own checks on route 16, run one by one:

- ``make views-check``: the Liberty check passes at all three corners (935 figures each; largest 1.83%, 2.02%, 1.98%), the pins 37 of 37, the abutted pair setup 3.978 / 5.118 / 5.737 ns and hold 0.910 / 0.532 / 0.322 ns at slow / typical / fast. ``make views-cases``: its three bad cases fail as they must.
- ``make clock-report``: fails at the slow corner, insertion 2.959 ns (limit 2.70) and skew 0.753 ns (limit 0.60), the latest sink lane 2's weight macro ``A_CLK`` at 2.959 ns; passes at the fast corner (1.449, 0.425 ns); port spread 0.016 and 0.013 ns.
- ``make scan-shift ODB=build/flow/final.odb``: all five chains shift in phase, two seeds. ``make xcheck``: passes. ``make floorplan-check``: passes (utilization 0.534). ``make band-check BAND_STAGE=final``: passes, 0.16% outside at most, pockets 58.5% against 56.2%.

A sizing probe
--------------

A probe script, not kept in the repository, read route 16's ``eco2.odb`` with the finish stage's SPEF, removed the fillers and ran ``repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"``::

    probe start: setup slow -0.129 ns (tns -0.8), hold slow 0.133, typ 0.107, fast 0.021 ns
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 17 instances.
    probe after sizing: setup slow 0.051 ns (tns 0.0), hold slow 0.133, typ 0.107, fast 0.021 ns

The changed cells were not legalized or routed, so this is the figure on the old wires with the new pin loads. It shows that the remaining setup misses are cells sized for placement estimates, not logic depth.

Open after route 16
-------------------

- Setup, -0.129 ns: a sizing pass on the routed database (as in the probe), with routing of the changed nets, the antenna rounds and the open net check after it, is the next step. It belongs in the second round's timing loop, which now times only hold.
- Antenna: ``res_h_init[0]`` at a hold cell's input on Metal2. A diode beside that pin, or a hold cell placed nearer its driver, is needed.
- Clock report: insertion and skew at the slow corner (design review P25), unchanged by this pass.
- The detour of the placement stage's repair buffers (P29) is mended afterwards, not at its cause.
