Closure pass 2
==============

Closure pass 1 (runs/closure_1.rst) stopped at global route: the north band overflowed (9,349, and 88,041 on a second placement of nearly the same netlist), and the clock tree's insertion was 3.68 to 3.88 ns at the slow corner against 2.7 ns. This record gives the causes found for both, the fixes, and the runs that judged them. The pass was built in build/flow by ``make`` with the thread counts of flow/flow.mk.

North band
----------

The placer refines each band as a region of its own. For a region it takes the bounding box of the region's boxes as its area and sees only the fixed cells of the region's own group (``PlacerBase::init`` and ``initInstsForUnusableSites`` in this OpenROAD). The four sample banks stand inside the north band but belonged to no group, so the placer spread the north units over them at the band's mean density, and legalization then pushed those cells into the nearest free rows. Those rows are the pockets between the banks: a wire leaves a pocket only to the west or into the east channel, since no layer below Metal5 crosses a bank north-south. Measured with the new pocket test in scripts/check_bands.tcl (standard-cell area over the pockets' rows, banks' west edge to east edge, against the rest of the north band)::

    closure pass 1, gplace.odb:   pockets  67.1% of their rows, rest of the north band  45.8%   (overflow 9,349)
    second pass,    gplace.odb:   pockets  77.0% of their rows, rest of the north band  43.7%   (overflow 88,041)
    this pass,      gplace.odb:   pockets  49.2% of their rows, rest of the north band  50.5%
    this pass,      place.odb:    pockets  50.2% of their rows, rest of the north band  51.3%

The banks now join the north group before the refinement, so the placer sees them (flow/gplace.tcl). Placement blockages over the banks and partial blockages over the pockets were tried first and failed at once: the placer counts every blockage against every region's area (``GPL-0301 Utilization 1793.451 % exceeds 100%`` in ``band_lanes01``). The pocket test fails above 10 points over the rest of the band; both earlier placements fail it.

The global route trial on this pass's placement (flow/groute.tcl, 50 rip-up rounds, before the clock tree)::

    Metal2   287073   167647   58.40%   0 /  2 /  458
    Metal3   542214   320867   59.18%   1 /  1 /    8
    Metal4   711236   259705   36.51%   0 /  2 / 1272
    Metal5   807209   172466   21.37%   0 /  0 /    0
    Total   2347732   920685   39.22%   1 /  5 / 1738
    Total wirelength: 8753832 um

against 88,041 overflow and 11,826,021 um on the second pass of closure pass 1. No congested place is left in the north band. The 1,738 that remain are vertical, on Metal2 and Metal4 over the weight macros beside the west channel (y 1,600 to 2,000 um and near 1,000 um): the channels run out of vertical tracks.

The first global route after the clock tree set region adjustments of 0.25 on Metal2 and 0.05 on Metal4 over the channels, meant to give their tracks back. The tool takes a region's adjustment as a further reduction: Metal2's derated resources fell from 287,073 to 277,514, and the route overflowed by 29,799 (Metal4 16,319, Metal2 4,896, Metal3 3,837, Metal5 4,747), again over the weight macros beside the channels, where the global router also dropped the wide rule of four trunk nets (``GRT-0273``). The stage was stopped there. The region adjustments are gone, and Metal2 now gives up 0.5 of its capacity instead of 0.65 in both global route stages.

Clock tree
----------

Trials of the tree alone (flow/cts.tcl up to the balance, with the latest sink of every branch printed before padding), all on the second pass's placement of closure pass 1, slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - latest branch before padding (ns)
     - register taps reached at (ns)
   * - the pass's script
     - 3.686 (estimator's gate)
     - 1.75 to 2.37
   * - gate taps one per band, on the trunk level above
     - 3.867
     -
   * - gate taps one per band, on the band's own trunk node
     - 4.317
     -
   * - feed repeaters every 500 um instead of 1,000 um
     - 3.731
     -
   * - clock wires estimated as Metal4 and Metal5
     - 2.637
     - 1.01 to 1.37

The clock path to the band nearest the pin shows where the time went, in the pass's script::

     1    0.149    0.053    0.122    0.136 ^ clock_trunk_0/X (sg13g2_buf_16)
     1    0.150    0.065    0.363    0.500 ^ clock_trunk_1/X (sg13g2_buf_16)
     4    0.538    0.134    0.425    0.924 ^ clock_trunk_2/X (sg13g2_buf_16)
     5    0.329    0.076    0.509    1.434 ^ clock_trunk_3/X (sg13g2_buf_16)
     1    0.018    0.062    0.686    2.120 ^ clock_tap_0/X (sg13g2_buf_16)
     ...
                   0.039    0.001    2.807 ^ u_control/_51255_/CLK (sg13g2_sdfrbpq_1)

A tap with 18 fF of load took 0.686 ns: the delay is the wire from the trunk node. The platform estimates every clock wire at 2.49 ohm/um, the resistance of a minimum Metal2 wire, where Metal4 and Metal5 have 0.63 and 0.68 ohm/um (the platform's own layer values), and the routed trunk of route 3 was no faster (4.20 ns insertion extracted). Clock nets are now routed on Metal4 and Metal5 only (``CLOCK_ROUTING_LAYERS``), and the tree is planned with the mean of those two layers' values. The shapes of the gate taps did not help, and they are left as they were.

On this pass's placement the tree was balanced to 2.603 ns (58 pad buffers on branches and 30 on SRAM clock pins, against 88 and 29 at 3.686 ns).

Flow results
------------

The pass ran every stage from synthesis to the final database in build/flow with the committed thread counts (commits e5f1f7b to 75ccd19). Slow corner for setup, placement or global-route estimates up to the global route stage, extracted parasitics after it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - other
   * - placement with repair
     - -0.618
     - -39.0
     - -0.272 fast (ideal clocks)
     - pockets 50.2% full, rest of the north band 51.3%
   * - clock tree with repair
     - -0.619
     - -48.5
     - +0.044 fast
     - balanced to 2.603 ns, 426 hold buffers
   * - global route, before repair
     - -3.831
     - -572.8
     - -0.754 fast
     - overflow 0 (2 min 43 s)
   * - global route, after repair and a second route
     - -1.816
     - -227.0
     - -0.005 fast
     - overflow 0; 30 electrical misses left, among them the test enables of the clock gates
   * - detailed route
     -
     -
     -
     - 0 violations, 264 nets over the antenna ratio, 6,793,917 um of wire
   * - ECO, extracted, before repair
     - -2.059
     - -186.1
     - -0.018 fast
     - 83 electrical misses
   * - ECO, after repair
     - -1.824
     - -102.0
     -
     - 221 new or resized cells, 603 nets routed again; antennas 262, 27 and 6 nets after two rounds (500 diodes); 0 violations
   * - final, extracted
     - -1.982
     - -108.2
     - -0.079 fast
     - 6 antenna nets, 1,714,488 um2 of cells

The worst paths at the end run from ``u_input_stage/_1252_`` into 16 registers of the control unit, through a ``nor4`` that drives 0.163 pF with a transition of 2.16 ns (1.96 ns of delay) after a ``nand2`` at 0.76 ns. The kit allows 2.5 ns of transition, so the electrical repair left such nets alone.

The test enables of the clock gates kept 3.3 to 4.4 ns of transition from the tree onward: the tree moves each gate to its registers, up to 2.4 mm from the buffer that drives the test enable (``fanout51365``, 20 loads from y = 241 to 2,661 um). The repair did not touch these nets, because the function constraints hold ``scan_en`` and ``test_mode`` by case analysis and the repair leaves constant nets alone. On the clock tree's database, ``repair_design`` with both ports free took the worst test enable from 4.11 to 2.61 ns; with the case analysis in place it did nothing, also when each gate's enable got a buffer of its own.

Sign-off of this pass
---------------------

``make signoff SIGNOFF_ARGS=--record JOBS=12`` on the final database of this pass (commit eb2be4d). With signoff/pending still holding route 3's rows, the verdict was ``SIGNOFF FAIL``: 23 checks passed, and ``clocks``, ``routing``, ``rtl`` and ``lvs`` failed only because nothing failed under their pending rows any more (``nothing fails under the pending row moab_mud:clocks: remove the row``, and likewise for the other three). Those four rows are removed, and the other three carry this layout's figures; ``signoff run --record`` on the same database then gave ``SIGNOFF OPEN``, 27 checks passed and these 3 open (runs/signoff.rst):

- ``antenna``: 6 nets (pins up to a ratio of 460 against 200), from 264 after detailed routing.
- ``electrical``: 42 slew pins (worst 3.152 ns against 2.507 ns), 36 capacitance pins (worst 383.2 fF against 300 fF) at the slow corner, and ``port_buffers``: 105 ports meet logic with no buffer between.
- ``slack``: setup -1.982 ns at the slow corner (185 endpoints, 108 ns in all), hold -0.079 ns at the fast corner (18 endpoints), recovery -0.031 ns (8 endpoints, the core reset into the combiner).

``drc`` passes (2,426 s), and so do ``gatesim``, ``equiv``, ``crossings``, ``power``, ``ir``, ``grid``, ``rebuilt`` and the rest. The supply short of route 3 is gone (``routing`` and ``lvs`` pass), the clock slew limit is met (``clocks``), and the netlist matches the RTL by name (``rtl``).

The project's own checks in the same run:

- Clock report, slow corner: insertion 3.328 ns, skew 0.971 ns (latest a weight macro's ``A_CLK``), port spread 0.018 ns; insertion and skew fail. Fast corner: 1.438, 0.425 and 0.014 ns, passed. The tree was balanced to 2.603 ns on placement estimates; the routed tree is 0.7 ns later, and the weight macros' clock pins, which the balance pads on their own, are latest.
- Liberty against the routed macro: failed at all three corners on the clock-to-output arcs of ``reg_rdata`` and ``reg_ack`` (38, 26 and 22 figures over 5% at slow, typical and fast, up to 9.5%; the view lies 30 to 90 ps above the macro). These outputs now leave registers on ``cfg_clk``; on route 3, where they came from ``clk`` registers, the same arcs agreed. The cause is not found yet. The other 897 to 922 figures a corner agree within 5%.
- West and east pins: 37 of 37 pairs, passed. Abutted pair: setup 3.549 / 4.889 / 5.629 ns and hold 1.155 / 0.685 / 0.426 ns at slow / typical / fast, passed. Each views check failed on its bad input.
- Scan shift through all five chains (2901, 2901, 2901, 2902 and 82 registers), the four-state simulation, the floorplan check (utilization 0.534) and the band check (pockets 55.9% against 55.1%) passed.

ECO trial
---------

A second ECO stage was tried on this pass's routed database in a side folder: electrical repair to 1.0 ns of transition instead of the kit's 2.5 ns, with ``scan_en`` and ``test_mode`` free during the repair, 200 setup iterations instead of 100, buffers at every port (``buffer_ports``: 46 input and 100 output buffers), a hold margin of 0.05 ns and three antenna rounds. The repair found 896 slew misses at 1.0 ns and inserted 679 buffers, but setup moved only from -2.059 to -1.739 ns (the ECO's repair sees the new nets without parasitics, ``EST-0027``). 1,734 cells were new or resized and 3,731 nets had to be routed again, and the detailed router did not converge: 2,994 violations after its fourth iteration, 2,329 after its fifteenth. The trial was stopped there, and none of its changes is in the flow. The electrical fixes belong in the global route stage, where the router still routes every net afresh.

Closure pass 3 started
----------------------

The fixes for the electrical and setup misses of route 9 went into the stages before detailed routing, where the router still routes every net afresh, and were judged at global route on a copy of this pass's database (floorplan to global placement unchanged):

- every port gets a buffer before the placement's electrical repair (``buffer_ports``: 87 input and 100 output buffers);
- the electrical repair of the placement, clock tree and global route stages works to ``REPAIR_MAX_TRANSITION`` = 1.0 ns instead of the kit's 2.5 ns (at placement: 851 slew misses, 3,123 buffers in 923 nets, 661 cells resized);
- the clock tree and global route stages lift the case analysis on ``scan_en`` and ``test_mode`` during that repair, as the placement stage already did, so the clock gates' test enables are repaired.

.. list-table::
   :header-rows: 1

   * - stage
     - route 9: setup WNS / TNS (ns)
     - with the fixes: setup WNS / TNS (ns)
     - hold WNS, fast (ns)
   * - placement with repair
     - -0.618 / -39.0
     - -0.240 / -6.0
     - -0.272 / -0.272 (ideal clocks)
   * - clock tree with repair
     - -0.619 / -48.5
     - -0.332 / -6.2
     - +0.044 / +0.044
   * - global route, before repair
     - -3.831 / -572.8
     - -2.543 / -476.6
     - -0.754 / -0.089
   * - global route, after repair and a second route
     - -1.816 / -227.0
     - -1.062 / -111.3
     - -0.005 / +0.032

Both global routes have no overflow. After the global route stage's repair, no pin is over the kit's 2.5 ns transition (the worst is 1.45 ns, against the stage's own 1.0 ns), where route 9's stage left the test enables at up to 4.38 ns. The detailed route of that copy ended with 0 violations, 188 nets over the antenna ratio (264 on route 9) and 6,925,468 um of wire. The fixes are committed after route 9's sign-off, so ``make`` at the current commit builds this pass, not route 9. Its ECO stage, final database and sign-off have not run, and the committed views are still route 9's.
