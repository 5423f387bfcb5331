Closure pass 3
==============

Closure pass 3 (commit 9f47c31: port buffers, repair to 1.0 ns of transition, test enables repaired) was first run on a copy of route 9's database up to detailed routing (runs/closure_2.rst, Closure pass 3 started). This record takes that copy through the ECO stage, reads its paths and route 9's clock tree, and gives the fixes that followed and the runs that judged them. Setup figures are at the slow corner and hold at the fast corner unless a corner is named; "estimate" means placement parasitics with the clock wires planned as Metal4 and Metal5, as in the clock tree stage.

The copy through the ECO stage
------------------------------

The ECO stage (flow/eco.tcl at commit edb4b57, 8 threads, in a side folder) on the copy's routed database:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - extracted, before repair
     - setup -1.344 ns (TNS -69.6), hold -0.168 slow, -0.054 typical, -0.035 fast
   * - electrical repair (kit limits)
     - 1 slew and 4 capacitance misses, 1 buffer
   * - setup repair
     - 99 + 38 cells resized; every buffering move failed (``RSZ-0075 makeBufferedNet failed``), setup -0.991 ns before the second pass
   * - hold repair
     - 15 hold buffers, no hold miss left on the stage's parasitics
   * - routing of the changes
     - 141 new or resized cells, 434 nets routed again, 0 violations
   * - antennas
     - 188 nets after detailed routing, 15 after the first repair round, 2 after the second

The ECO stage therefore closes hold and nearly all antennas but cannot buffer: the worst setup paths stay. They were read from the copy's routed database with the flow's timing session (extracted parasitics, slow corner). 169 endpoints miss setup:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ns)
     - path and cause
   * - 79 in the combiner
     - -1.344
     - From the estimator's ``token_finger`` register through the finger decode, the match of all 16 accumulators and the 16-way select of their sums. The decoded match drives 123 fF from a ``nor2_2`` at 0.81 ns of transition and four wire buffers across the back band (1.7 ns from decode to select). Launch 2.78 ns, capture 2.51 ns.
   * - 13 in lane 1
     - -1.164
     - A ``nand2b_2`` drives 361 fF at 1.77 ns of transition to a buffer placed 400 um south of both its driver and its load (the register ``_15650_`` next to the driver); 2.1 ns in those two cells.
   * - 63 in the control unit
     - -0.644
     - From the input stage through a ``nand3b_1`` that drives 123 fF at 1.67 ns of transition (1.36 ns); launch 2.57 ns, capture 2.19 ns.

313 pins of the copy are over 1.0 ns of transition once routed and extracted (worst 1.88 ns), although the global route stage's repair left none over 1.0 ns on its own parasitics: the detailed routes of these nets are longer than their global routes, and the ECO stage repairs only to the kit's 2.5 ns.

Route 9's clock tree, traced
----------------------------

The clock report of route 9 gave 3.328 ns insertion and 0.971 ns skew at the slow corner, with a weight macro's ``A_CLK`` latest. The path to that pin, from the extracted database (arrival at each cell's output, slow corner, 5% late derate):

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
     - output (ns)
   * - ``clock_trunk_0`` .. ``clock_trunk_2`` (feed and root)
     - (32, 4041) .. (22, 2404)
     - 0.132 .. 0.545
   * - ``clock_tap_gates_0`` (8 gates)
     - (442, 1504)
     - 0.977
   * - two pads
     - (229, 1894)
     - 1.536, 1.682
   * - gate ``u_lane_array/g_lane[1].u_lane/u_gate/u_cell_band6``, ``sg13g2_slgcp_1``
     - (221, 1894)
     - 2.599
   * - its driver, ``sg13g2_buf_16``
     - (573, 2056)
     - 3.082
   * - two tree buffers
     - (573, 2068), (591, 2056)
     - 3.220, 3.328

The weak gate cell drives 514 um of wire to its own driver (0.92 ns), and the driver starts from that slow edge (0.48 ns). A placement probe of the tree stage showed why: the driver is created beside its gate, and ``clock_tree_synthesis`` moves the root driver of every listed net to the root of the tree it builds. Ten of the twelve gates ended 225 to 514 um from their drivers. The gate copy of a weight macro's two clock pins also stood at the macro's lower left corner, 350 um west of the pins, because gates were moved to the mean of their loads' cell corners. The registers' arrivals spread from 2.36 to 2.9 ns (333 of them at 2.8 ns or later), so without the gate outliers the skew would have been about 0.55 ns.

Fixes to the clock tree
-----------------------

Each was judged at the clock tree stage on the copy's placement (closure pass 3's ``place.odb``), one change at a time, with the balance target (the latest branch before any pad) as the figure:

.. list-table::
   :header-rows: 1

   * - change
     - balance target (ns)
     - pads
     - setup after the stage (ns)
     - hold after the stage (ns)
   * - none (closure pass 3)
     - 2.603
     - 88
     - -0.332
     - +0.044
   * - drivers back beside their gates after the tree; gates of SRAM clock pins at the pins (commit 160b586, the clock tree stage of route 11)
     - 2.626
     - 111
     - -0.330
     - +0.042
   * - and a tree buffer every 300 um instead of 150 um
     - 2.505
     - not run to the end
     -
     -
   * - and gate taps of at most 400 um of height (commit 650f127)
     - 2.333
     - 71
     - -0.326
     - +0.038

The first change shows no gain on estimates, because the estimate put far less delay on the gate's long wire than the extracted layout did; it removes the late outliers of the routed tree. With the per-root figures of the second and third runs, the latest branch was first the back band's two large trees (2,266 registers under ``clock_tap_8`` and 2,016 under the estimator's gate, about 1 ns below their roots with a buffer every 150 um), and then the estimator's gate alone, which shared a tap with lane gates 1.2 mm north. With both changes every gate is beside its driver (within 27 um after legalization) and the gate taps serve 1, 4, 2, 4 and 1 gates.

Token register in the combiner
------------------------------

The combiner's worst paths start at the estimator's token register, so the combiner now registers the token (valid, finger, number and value) at its input, as it already registered the control unit's inputs (commit 7099f78). Both are then one cycle late alike and meet in the order they have at the ports; a soft word leaves one cycle later. ``make bench``: 16 of 16, longest latency 174 cycles (173 before). ``make mutants`` (-j 4): 27 of 30 and 17 of 20 caught, lines 99.6% and branches 99.2%; the survivors are 10, 12, 22, 95, 103 and 109, where 22 is the sign of lane 1's code-sum term inverted, numbered 21 in the earlier draw (runs/mutants.rst).

Liberty arcs of the outputs
---------------------------

The Liberty check's misses on route 9 (``reg_rdata`` and ``reg_ack`` from ``cfg_clk``, 5 to 9.5% high) are one case of an offset on every output arc. For ``soft_data[0]`` at the slow corner the view gives 3.443 ns and the routed macro 3.356 ns (2.6%, within the check's 5% because the arc is long); ``smp_out_data[0]`` 3.458 against 3.415 ns. In the view the output pin has a capacitance of 0.095 pF, and 3.443 ns is its table at 0.115 pF, the pin's capacitance plus the check's 0.020 pF load. The routed macro, timed in the session that writes the view, gives 3.356 ns with 0 and with 0.020 pF on the port and 3.391 ns with 0.100 pF, while the view's table rises 5.3 ns/pF at small loads. The view's output tables therefore do not follow the routed macro's response to load. This was read on one output at one corner; the cause inside the timing model has not been found. On route 12, whose outputs all leave port buffers, the check passes (below).

Route 11
--------

Route 11 is closure pass 3 with the gate drivers beside their gates (commit 160b586), built by ``make`` from global placement on (floorplan to global placement are closure pass 3's, whose stage digests match). Placement equals the copy's (same summary, same database size); the clock tree stage gave a target of 2.626 ns with 111 pads, setup -0.330 ns (TNS -4.9) and hold +0.042 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold, fast (ns)
     - other
   * - global route, before repair
     - -2.674 / -458.7
     - -0.085
     -
   * - after repair and a second route
     - -1.151 / -103.2
     - -0.060
     - overflow 0; 373 slew misses at 1.0 ns repaired with 282 buffers
   * - detailed route, extracted
     - -1.017 / -48.9
     - -0.074
     - 0 violations, 191 antenna nets
   * - ECO stage
     -
     -
     - 26 hold buffers, 140 cells and 380 nets changed, antennas 191 -> 4 -> 0, 0 violations

The setup of the routed and extracted layout is 0.33 ns better than the copy's (-1.344 ns), on the same placement and the same global route stage; the difference is the clock tree.

The finish stage then stopped: ``3 drivers partially without parasitics``. The three are ``clock_trunk_2/X``, ``wire54636/X`` and ``max_length54637/X``, which drive the clock trunk towards the lane bands (the last two are buffers that the global route stage's repair put into the trunk). In the routed database the trunk net of ``clock_trunk_2`` runs down a Metal4 track at x = 6.72 um, west of the core, from y = 2404.9 to 1900.5 um; in the ECO's database that segment is gone and only its vias and a stub remain, while the detailed router reported 0 violations. A second ECO on the same routed database with other repairs (1.0 ns transition, below) lost the same three nets, so the loss does not depend on what the ECO changes. The cause inside the router is not known.

The ECO stage now ends with an open net check (flow/opens.tcl): the routed result is extracted in a session of its own, every driver whose net the extracted wires join only in part is listed, those nets lose their wires and are routed again, in two rounds at most, and the stage stops if any net is still open. On route 11's ECO database the check listed the three drivers above (the check failing on a bad input). Applied to that database in a side folder: round 1 routed the three nets again and left ``clock_trunk_3``'s net open instead; round 2 routed that one, and no net was open after it. One antenna net was left, since the open rounds come after the antenna rounds.

ECO repair to 1.0 ns
--------------------

On route 11's routed database, an ECO stage whose electrical repair works to 1.0 ns (``scan_en`` and ``test_mode`` free, as in the stages before) found 109 slew and 7 capacitance misses, resized 61 cells and added 21 buffers; with the setup and hold repairs 217 cells and 598 nets changed, and the detailed router ended with 0 violations and the antenna rounds with 1 net. The routed ECO trial of route 9 with the same repair (runs/closure_2.rst) changed 3,731 nets and did not converge; this one changes few nets because the global route stage already repairs to 1.0 ns. The repair is in the ECO stage from commit c9df5d4, with a hold margin of 0.05 ns.

Route 11 completed in a side folder
-----------------------------------

Route 11's ECO database with the open nets routed again (above) went through the finish stage and the clock report in the side folder. These figures come from the flow's own timing session, not from sign-off:

- setup -0.516 ns at the slow corner (TNS -8.7), worst ``u_lane_array/g_lane[1].u_lane/_15650_`` into ``_15818_``; hold -0.027 ns at the fast corner (2 endpoints, into scan inputs of the control unit); 1 antenna net; cell area 1,734,917 um2.
- clock report, slow corner: insertion 3.097 ns, skew 0.738 ns, port spread 0.025 ns; latest sink still lane 1's weight macro (``A_CLK``), earliest register 2.359 ns. Fast corner: 1.494, 0.438 and 0.013 ns, passed. The gate fix took the skew from 0.971 to 0.738 ns and the insertion from 3.328 to 3.097 ns; the weight macro of lane 1 is still 0.47 ns later than on the tree stage's estimate.

Route 12
--------

Route 12 is built by ``make flow-final`` from synthesis at commit 650f127 (token register, gate drivers, gate taps of 400 um, a buffer every 300 um), with the ECO stage of commit c9df5d4 (1.0 ns repair, hold margin 0.05 ns, open net check); the ECO stage script was committed before the stage started. 115,585 cells at synthesis (route 9: 115,425).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold, fast (ns)
     - other
   * - placement with repair
     - -0.452 / -12.3
     - -0.275 (ideal clocks)
     - route 11: -0.240 / -6.0
   * - clock tree with repair
     - -0.683 / -19.0
     - +0.038
     - target 2.410 ns, 87 pads; gate taps of 1, 4, 2, 4 and 1 gates
   * - global route, before repair
     - -3.450 / -429.0
     - -0.176
     -
   * - after repair and a second route
     - -1.255 / -126.2
     - -0.003
     - overflow 0; 403 slew misses at 1.0 ns, 332 buffers; 72 hold cells
   * - detailed route, extracted
     - -1.400 / -82.2
     - -0.023
     - 0 violations, 236 antenna nets
   * - ECO stage
     -
     -
     - 129 slew misses at 1.0 ns (82 resized, 24 buffers), 106 hold buffers; 334 cells and 884 nets changed; antennas 236 -> 16 -> 2; open nets 4 (among them ``clock_trunk_2``'s again) -> 0 in one round; 0 violations; 6,871,028 um of wire
   * - final
     - -0.779 / -19.4
     - -0.046
     - 2 antenna nets, cell area 1,741,555 um2

The worst setup paths of route 12 are in the combiner's completion and order logic (``number`` into the emit registers, -0.779 ns, 6.5 ns of logic) and, as on route 9, from the input stage's ``_1252_`` into 16 registers of the control unit (-0.556 ns). The token paths of route 11 (-1.34 ns on the copy) are gone. Route 12 is worse than route 11 at every stage from placement on, with the same flow before the tree: the token register changed the netlist, and placement went differently (-0.452 against -0.240 ns after placement).

Sign-off of route 12
--------------------

``make views``, ``make views-update`` and ``make signoff JOBS=12`` on route 12 (layout from commit c9df5d4, views of route 12 in views/). With signoff/pending still holding route 9's three rows, the verdict was ``SIGNOFF FAIL``: 27 checks passed, ``antenna``, ``slack`` and ``electrical`` open under those rows, and ``record`` failed because the setup slack and the count of excepted endpoints moved beyond their tolerance from the recorded route 9 (-0.779 against -1.982 ns, 15,152 against 15,146). The pending rows were rewritten with route 12's figures and ``signoff run --record`` was run on the same database (runs/signoff.rst).

- ``slack``: setup -0.779 ns at the slow corner (91 of 23,818 endpoints, 19.43 ns in all), hold -0.046 ns at the fast corner in function and shift (2 endpoints, ``u_lane_array/_1246_`` into ``u_channel_est/_30126_``). Recovery passes. The flow's finish stage gave the same worst paths and slacks.
- ``electrical``: only SRAM pins, against the macros' own limits: ``A_WEN`` of sample banks 0 and 1 at 0.609 ns of transition (0.595 ns allowed) and ``A_DOUT[6]``, ``A_DOUT[9]`` of lane 2's weight macro at 79.8 and 75.9 fF (64 fF allowed) at the slow corner. No standard-cell pin and no port.
- ``antenna``: 2 nets, ``res_h_init[10]`` (ratio 365, at a hold buffer) and ``net48832`` (209), both on Metal2.
- ``routing`` and ``lvs`` pass: the open nets of the ECO were routed again. ``drc`` passes (2,328 s), and so do ``clocks``, ``rtl``, ``equiv``, ``gatesim``, ``crossings``, ``power`` (132.3 mW), ``ir`` (0.07% and 0.06%) and the rest.

The project's own checks in the same run:

- Liberty against the routed macro: passed at all three corners, 935 figures each, largest differences 1.98%, 2.02% and 2.20% (pin capacitance of ``test_mode``). The clock-to-output misses of route 9 are gone. Every output now leaves a port buffer, where route 9's outputs left flops over long wires; that this is the reason is inferred, not tested apart.
- West and east pins 37 of 37; abutted pair setup 4.049 / 5.153 / 5.759 ns and hold 0.912 / 0.528 / 0.316 ns at slow / typical / fast. Each views check failed on its bad input.
- Clock report, slow corner: insertion 2.960 ns, skew 0.877 ns, port spread 0.023 ns; insertion and skew fail. Fast corner: 1.411, 0.456 and 0.016 ns, passed.
- Scan shift through all five chains (2912, 2913, 2913, 2913 and 82 registers), the four-state simulation, the floorplan check (utilization 0.537 at global placement) and the band check (pockets 56.4% against 55.8%) passed.

Route 12's clock tree
---------------------

The latest sinks are the clock pins of lane 1's and lane 2's weight macros (2.94 and 2.96 ns at the slow corner). The registers lie between 2.08 and 2.70 ns (2 below 2.1 ns, 15 from 2.6 to 2.7 ns), so without those four pins the skew would be about 0.62 ns and the insertion about 2.70 ns. The path to lane 2's ``A_CLK``, extracted:

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
     - output (ns)
   * - ``clock_trunk_2`` (root), ``wire55766`` (a repair buffer on the trunk)
     - (22, 2400), (322, 2404)
     - 0.501, 0.693
   * - ``clock_tap_gates_2`` (2 gates)
     - (573, 1894)
     - 1.164
   * - six pads in front of the gate
     - (563 to 599, 1678 to 1705)
     - 1.629 .. 2.344
   * - gate, its driver and two tree buffers
     - (564, 1716) .. (589, 1720)
     - 2.579, 2.745, 2.853, 2.959

The gate now sits beside its driver and its tree is short (0.38 ns from gate input to pin). The lateness comes from the six pads, which the balance sized on estimates to bring this branch to the target of 2.410 ns: the routed tap net to the first pad took 0.47 ns for about 210 um, and the branch ended 0.55 ns over the target. A likely cause, not checked on this net's wires: the weight macros block Metal1 to Metal4, and clock nets are held to Metal4 and Metal5, so a clock net beside a macro has Metal5 alone or a way round it. Not fixed: balancing these branches on the routed delay, or with fewer pads, would need the tree stage and everything after it run again.
