RTL freeze
==========

We freeze the RTL as it stands in rtl/, last changed in the commit "Split the combiner's token add and register the estimator's input". From here on, a change to rtl/ needs a failing test, a review finding or a report that calls for it, and is made as an engineering change on the frozen design's database with its own sign-off configuration.

The last RTL changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the combiner's token add takes the cycle after the match, and the estimator registers the result bus before its state read
     - global placement put the match, 16-way select and 19-bit add at -1.70 ns and the state read at -0.22 ns (runs/place_trial.rst)
   * - a register stage after the combiner's variable shift, rounding and saturation, and one in the estimator's state update
     - placement put the path from ``SOFT_SHIFT`` into ``soft_data`` at -1.59 ns and the state update at -0.26 ns (runs/place_trial.rst)
   * - table writes wait for a finger's pending and read windows, payload flops without reset, membership set at window ends, resynchronization closing every symbol, code changes from the first unended number, the spacing rule for sample words
     - the six cases of doc/design_review.rst (R1 to R6), each with its bench run

The routed layout of route 3 calls for no further RTL change. Its misses are in the flow: timing is repaired only on placement estimates, the clock gates' enable nets are not repaired after the tree, antennas are not repaired, a supply via stack meets a strap, and the netlist-against-RTL check fails on flop names that synthesis gives the combiner's arrays (runs/rtl_check.rst). The worst setup paths are inside the combiner, whose cells the placer spread over three bands, and from CONTROL register fields in the control unit to the combiner and the estimator, more than 1.5 mm away. They are quasi-static fields, and we expect to close them by placement and repair. Should that fail, a local copy of the fields in each unit would be the RTL change, and it would reopen the freeze.

Utilization and outline
-----------------------

The floorplan sizes the core for 53% from the scan netlist's cell area with 5% allowed for placement repair, at 4:1 with the margins included:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 1014.24 x 4055.94 um (3.999:1)
     - place 6
   * - core
     - 994.08 x 4033.26 um
     - place 6
   * - utilization at global placement (scripts/check_floorplan.tcl)
     - 53.5% (cells 1,560,487 um2, macros 583,020 um2)
     - place 6
   * - utilization routed, fill aside
     - 56.8% (cells 1,692,719 um2)
     - route 3

The clock tree, hold buffers and repair added 8.5% of cell area after global placement. The outline is the one that the locked limits are to take at this freeze.
