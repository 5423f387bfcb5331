Closure pass 4
==============

Route 13 is the first layout of the two RTL fixes made after route 12 and of three flow changes. It was built by ``make`` from synthesis at commit d0194f2 on a new machine, whose build folder was empty, with the thread counts of flow/flow.mk (placement and clock tree 4, routing 12). Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

Changes since route 12
----------------------

- Combiner: the grant is taken a cycle after the completion test (design review P23), against route 12's worst path (-0.779 ns).
- Input stage: the write event is decoded per antenna in its register (``chip_event[1:0]``), against route 12's second path from ``chip_antenna`` into 16 control registers (-0.556 ns, design review P24).
- Global route stage: each SRAM clock pin that is later than the latest register on the global routes gives back pad buffers (design review P25).
- ECO stage: the electrical repair keeps 10% of margin on slew and load, against the four SRAM pins of route 12, and a third antenna round, against its last 2 nets.
- Placement: the ``scan_en`` tree is built by position ahead of the electrical repair (below).

Placement run time
------------------

On this machine the placement stage of the unchanged flow ran for over 2.5 hours inside the electrical repair in the previous attempt, and again for 30 minutes in this one with no progress line. A stack sample of the stage showed ``repair_design`` inside the parasitic reduction of one net's estimate. A probe on the same ``gplace.odb`` with ``repair_design -verbose`` and per-net debug output stopped after 89,000 of about 105,600 drivers. The only signal net with more than 200 pins after global placement is ``scan_en`` (11,750 pins); the next are clock nets, which the repair leaves alone::

    11750 scan_en SIGNAL
    6216 clk CLOCK
    2017 u_channel_est/array_clk CLOCK

The placement script now builds the ``scan_en`` tree itself, by recursive halving of the loads along the wider side into groups of at most eight, each behind a ``sg13g2_buf_4`` at the group's mean (2,340 buffers). In the same probe the electrical repair then finished in 7 minutes (1,132 buffers, 695 resized cells, no fanout violation left), and the whole placement stage of route 13 took 17 minutes (clock tree 25, global route 31).

Route 13 by stage
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold, fast (ns)
     - other
   * - placement with repair
     - -0.354 / -17.2
     - -0.273 (ideal clocks)
     - route 12: -0.452 / -12.3
   * - clock tree with repair
     - -0.820 / -9.6
     - +0.035
     - target 2.400 ns, 68 pads; 431 hold buffers; route 12: -0.683 / -19.0
   * - global route, before repair
     - -2.455 / -447.7
     - -0.323
     - route 12: -3.450 / -429.0
   * - after repair and a second route
     - -0.969 / -123.3
     - +0.034
     - overflow 0; 155 hold cells; route 12: -1.255 / -126.2

SRAM clock pins on the global routes
------------------------------------

The new step of the global route stage read the twelve SRAM clock pins against the latest register (2.862 ns on the global routes, against the tree stage's target of 2.400 ns on estimates)::

    sram clock u_lane_array/g_lane\[1\].u_lane/u_weights/u_macro/A_CLK: 3.153 ns against 2.862 ns, 0 of 0 pads removed
    sram clock u_lane_array/g_lane\[2\].u_lane/u_weights/u_macro/A_CLK: 3.106 ns against 2.862 ns, 0 of 0 pads removed
    sram clock u_lane_array/g_lane\[3\].u_lane/u_weights/u_macro/A_CLK: 2.740 ns against 2.862 ns, 0 of 3 pads removed
    sram clock u_sample_store/u_bank0/u_macro/A_CLK: 2.553 ns against 2.862 ns, 0 of 5 pads removed
    sram clock pins: 0 pad buffers removed

It removed nothing. The two late pins, of lanes 1 and 2, have no pads of their own: they hang on a gate copy in the band of their macro, and the balance padded that gate's input instead. On the tree stage's estimate lane 1's pin already came at 3.249 ns, through the gate tap ``clock_tap_gates_2`` (0.721 ns into 0.069 pF), four pads (0.59 ns), the gate copy and its driver (0.36 ns) and two tree buffers. The step therefore answers the wrong case here; pads in front of a gate that drives SRAM pins alone are not yet taken back, and why lane 1's branch came out 0.85 ns over the target after the balance was not traced.

Detailed route, ECO stage and finish
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold, fast (ns)
     - other
   * - detailed route, extracted
     - -0.738 / -47.7
     - -0.001
     - 0 violations, 198 antenna nets; route 12: -1.400 / -82.2
   * - ECO stage, on its own parasitics before routing again
     - -0.343 / -7.7
     - +0.053
     - 241 slew and 9 load misses (142 resized, 70 buffers), 15 hold buffers; 343 cells and 1,024 nets changed; antennas 204 -> 12 -> 3 -> 1 in three rounds; open nets 4 (``clock_trunk_0`` and ``clock_trunk_4`` among them) -> 0 in one round; 0 violations
   * - final
     - -2.645 / -87.7
     - -0.083
     - 1 antenna net, cell area 1,751,573 um2; route 12: -0.779 / -19.4

Up to the ECO's repair route 13 was better than route 12 at every stage. The finish stage then read -2.645 ns::

    finish: worst setup at the slow corner -2.645 ns, u_combiner/_20635_/Q -> u_combiner/_20689_/D
    finish: worst hold at the fast corner -0.083 ns, u_channel_est/_29927_/Q -> u_combiner/_19375_/SCD

Every one of the worst endpoints starts at ``u_combiner/_20635_``, and each path passes ``u_combiner/wire53891``, a ``sg13g2_buf_1`` that the ECO's electrical repair put in::

     2    0.399    2.517    1.731    9.181 ^ u_combiner/wire53891/X (sg13g2_buf_1)

The net of the combiner's ``_11741_`` (y = 903 um) runs north to ``place43103`` at y = 2,060 um, and ``wire53891`` stands at y = 1,890 um and drives 1,150 um of wire back south to ``place43101`` at y = 748 um. The ECO's repair took that wire to be almost free. Its log shows why::

    timing: 160 drivers without parasitics, 0 partially
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The stage reads the extracted SPEF, so the resizer has no estimate of its own, and every net that a repair makes or changes is timed by the library's default wire load (0.0003 pF per unit), which is close to nothing. A probe that ran the ECO's electrical repair on route 13's routed database gave the same warning. The repair therefore chose weak buffers for long wires, the setup and hold passes judged their paths on nearly ideal wires, and only the finish stage's extraction saw the routed result. On route 12 the same stage happened to leave no such buffer on a critical path.

Not yet fixed. The repairs of the ECO stage need an estimate for the nets they touch, for example by timing the repair on global-route estimates of an incremental global route and keeping the extracted parasitics for the check before and after, or by a second extraction and repair round after the nets are routed again, both as stages with their own checkpoint. The other results of route 13 (placement in 17 minutes, setup -0.738 ns after detailed routing against route 12's -1.400 ns, one antenna net) carry over to that fix.

Sign-off of route 13
--------------------

Only the three checks that were open on route 12 were run on route 13, with ``signoff run signoff/moab_mud.toml --only slack,electrical,antenna -j 8`` in a folder of its own (SIGNOFF PARTIAL, all three open). The rest of ``make signoff`` (DRC, LVS, views, own checks and ``--record``) was not run on this layout, so runs/signoff.csv, views/ and the README's target table stay those of route 12.

- ``slack``: setup -2.645 ns at the slow corner (88 of 23,850 endpoints, 84.8 ns in all), recovery -0.431 ns (7 endpoints, the core reset into the combiner), hold -0.083 ns at the fast corner in both modes (74 endpoints). The finish stage gave the same worst paths and slacks.
- ``electrical``: 8 load and 3 slew misses at the slow corner, all but one on the nets of buffers that the ECO's repair put in (worst ``u_combiner/wire53891/X`` at 398.8 fF against 300 fF), and lane 2's weight macro ``A_DOUT[8]`` at 74.2 fF against 64 fF at the typical corner. The write enables of the sample banks are met. The 10% margin of the ECO's repair did not reach the weight macro's data output, which route 12 missed too; why the repair leaves that pin was not found.
- ``antenna``: 1 net, ``u_lane_array/g_lane[2].symbol_h_init[15]`` on Metal2 at ratio 303 against 200 (route 12: 2 nets).

.. list-table::
   :header-rows: 1

   * - figure
     - route 12
     - route 13
   * - setup after detailed route, extracted (ns)
     - -1.400
     - -0.738
   * - setup at sign-off (ns)
     - -0.779
     - -2.645
   * - hold at sign-off, fast (ns)
     - -0.046 (2 endpoints)
     - -0.083 (74 endpoints)
   * - recovery
     - met
     - -0.431 ns
   * - electrical misses
     - 4 SRAM pins
     - 11 pins, 10 of them on ECO buffers
   * - antenna nets
     - 2
     - 1

Route 14: the ECO stage with a wire model
-----------------------------------------

Route 14 is route 13's routed database (``route.odb``, unchanged) taken through a corrected ECO stage and the finish stage, at the flow's thread count (12). Two changes went in (design review P26, P27):

- The stage makes the placement estimate first and reads the extracted SPEF over it. Untouched nets keep their extracted parasitics (-0.738 ns, as the route stage's extraction), while every net that a repair makes or changes gets the placement estimate. ``EST-0027`` no longer appears. A probe on the same database showed the difference on one of the electrical repair's new nets: 0.0411 pF of wire with the estimate, against 0.0000 pF on route 13's wire load. The repair now chose a ``sg13g2_buf_4``, where it had chosen a ``sg13g2_buf_1``.
- Before the repair, each SRAM output whose slow-corner load is over 90% of the macro's 64 fF gets a buffer at its pin. The electrical repair leaves nets that a macro drives alone. On route 13's routed database, nine weight-macro ``A_DOUT`` pins of lanes 0 and 2 were at 57.9 to 82.4 fF, and the repair's own count of load misses fell from 9 to 0 once they were buffered.

The first try stopped in the setup repair's first move, a buffer removal: merging the two nets' global routes failed with ``GRT-0703 No segment was found in the routing that connects to the pin position``. On route 13, the repair had made no such move. The setup repair therefore ran without buffer removal (``-skip_buffer_removal``).

.. list-table::
   :header-rows: 1

   * - step (route 14)
     - figure
   * - routed, extracted (start of the stage)
     - setup -0.738 / -47.7 ns, hold fast -0.001 ns
   * - SRAM outputs buffered
     - 9
   * - electrical repair
     - 237 slew misses, 0 load misses; 137 cells resized, 70 buffers in 189 nets
   * - setup repair
     - -0.703 -> -0.445 ns (80 buffers, 33 cells sized up, 65 pin swaps), then a sizing pass -> -0.486 / -18.8 ns
   * - hold repair
     - 20 endpoints, 6 buffers; none in shift
   * - routing again
     - 376 cells new or resized, 946 nets; antennas 215 -> 16 -> 6 -> 5 in three rounds; open nets 4 (``clock_trunk_0_net``, ``clock_trunk_4_net``, ``net52530``, ``net52531``) -> 0 in one round; 0 violations
   * - final
     - setup -1.057 / -11.4 ns, hold fast -0.108 / -4.3 ns, recovery met (+0.940 ns), 5 antenna nets, cell area 1,752,830 um2

TNS went from -87.7 ns (route 13) and -19.4 ns (route 12) to -11.4 ns, and recovery is met. The worst path got worse, from -0.738 ns before the stage to -1.057 ns::

    finish: worst setup at the slow corner -1.057 ns, u_lane_array/g_lane[1].u_correlator/_5500_/Q -> u_lane_array/g_lane[1].u_lane/_15658_/D
    finish: worst hold at the fast corner -0.108 ns, u_channel_est/_29927_/Q -> u_combiner/_19375_/SCD

The setup path passes 36 ``sg13g2_buf_1`` cells in series, ``rebuffer53982`` to ``rebuffer54000`` among them, about 3.9 ns in all. The setup repair's buffering put them in: with a wire model its rebuffer moves now run, and they thread delay chains into lane 1's window logic. This is the failure that sign-off's closing notes describe for the tool, where repair strings dozens of rebuffer cells on a side path.

The hold path is a scan path from the estimator into the combiner. Its clock is 0.34 ns later at the capture register (1.350 ns against 1.007 ns at the fast corner). The stage's hold repair had found no miss there: only 20 endpoints, none of them this one. After the hold repair, the open net step routed the clock trunk nets ``clock_trunk_0_net`` and ``clock_trunk_4_net`` again, which changes the clock arrivals between bands. This is the likely cause, and it was not traced further (design review P22).

Route 15: setup repair by sizing alone
--------------------------------------

Route 15 differs from route 14 only in the ECO stage's setup repair, which now sizes cells up and swaps pins and inserts no buffers (design review P28). It also starts from route 13's ``route.odb``, at 12 threads.

.. list-table::
   :header-rows: 1

   * - step
     - route 14
     - route 15
   * - SRAM outputs buffered
     - 9
     - 9
   * - electrical repair
     - 137 resized, 70 buffers
     - 137 resized, 70 buffers
   * - setup repair, on the stage's own figures
     - -0.486 / -18.8 ns (80 buffers, 33 sized up, 66 pin swaps)
     - -0.597 / -22.2 ns (70 sized up, 78 pin swaps)
   * - hold repair
     - 6 buffers
     - 6 buffers
   * - routed again
     - 376 cells, 946 nets
     - 300 cells, 927 nets
   * - antenna nets by round
     - 215, 16, 6, 5
     - 212, 12, 6, 3
   * - open nets
     - 4 -> 0
     - 4 -> 0 (the same four)
   * - final setup WNS / TNS (ns)
     - -1.057 / -11.4
     - -0.669 / -12.6
   * - final hold, fast, WNS / TNS (ns)
     - -0.108 / -4.3
     - -0.067 / -1.2
   * - cell area (um2)
     - 1,752,830
     - 1,752,094

The finish stage of route 15::

    finish: worst setup at the slow corner -0.669 ns, u_lane_array/g_lane[1].u_correlator/_5500_/Q -> u_lane_array/g_lane[1].u_lane/_15664_/D
    finish: worst hold at the fast corner -0.067 ns, u_channel_est/_29927_/Q -> u_combiner/_19375_/SCD

Route 15 has the best setup figure at the finish stage so far (route 12: -0.779 ns), and the ECO stage no longer loses what the routed layout had (-0.738 ns before it). The worst path is logic depth in lane 1's window logic: about 30 gates from the correlator's register ``_5500_`` (its output at 3.00 ns) to 7.96 ns, then a ``sg13g2_nand2b_2`` that takes 0.89 ns and a ``sg13g2_buf_16`` that takes 0.51 ns on the way to the register. The launch clock is 0.28 ns later than the capture clock (2.537 ns against 2.258 ns). The hold miss is the same scan path from the estimator into the combiner as in route 14, now -0.067 ns.

Sign-off of routes 14 and 15
----------------------------

Each run below had an output folder of its own. None of them was ``make signoff``, and none recorded anything.

- Route 14, ``signoff run --only slack,electrical,antenna``: ``electrical`` failed only on its pending row (``nothing fails under the pending row moab_mud:electrical: remove the row``). Every slew, load and fanout limit was met, the SRAM pins included. ``slack``: setup -1.057 ns (61 endpoints, 11.37 ns), hold -0.108 ns at the fast corner (83 endpoints) and -0.023 ns at the typical corner (2 endpoints). ``antenna``: 5 nets.
- Route 14, ``signoff run --only drc,lvs,routing``: ``lvs`` and ``routing`` passed (2,188 s and 2,734 s). ``drc`` had not finished when these records were written.
- Route 15, ``signoff run --only slack,electrical,antenna``: ``electrical`` again failed only on its pending row, so every electrical limit was met. ``slack``: setup -0.669 ns (82 of 23,850 endpoints, 12.58 ns in all), hold -0.067 ns at the fast corner in ``func`` and ``shift`` (60 endpoints, 1.25 ns in all), typical-corner hold met. ``antenna``: 3 nets, ``g_lane[2].symbol_h_init[15]`` at 328 and ``net51819`` at 303 on Metal2, and ``net51983`` at 234 on Metal3, against 200.

The electrical row was removed from signoff/pending, and the slack and antenna rows now give route 15's figures. DRC, LVS, the views, the own checks and ``--record`` were not run on route 15. views/, runs/signoff.csv and the README's target table therefore remain route 12's.

Open after route 15
-------------------

- Setup: lane 1's window logic (about 30 gates) and a long wire at its end, with 0.28 ns of clock skew against it. The two weight macro clock pins of lanes 1 and 2 also come late (design review P25), and a gate copy that drives only SRAM clock pins was padded as if it drove registers. Neither is fixed.
- Hold: the scan path from the estimator into the combiner, with 0.34 ns of skew between bands. The ECO stage's open net step routes ``clock_trunk_0_net`` and ``clock_trunk_4_net`` again after its hold repair, on routes 13, 14 and 15 alike. There is no timing check or hold repair after that step.
- Antennas: three nets that diodes do not bring under the ratio. Route 14's ``symbol_h_init[8]`` stayed at 215 to 223 through all three rounds. A repair of another kind, such as a jumper to a higher layer or a shorter Metal2 run, is needed.
