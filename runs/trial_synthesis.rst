Trial synthesis and the lane count
==================================

We synthesized the full RTL at both lane counts with the flow's own synthesis script (flow/synth.tcl, Booth multipliers, Kogge-Stone carries, ABC mapped for delay at the slow corner). The counts are from Yosys's ``stat`` with the slow Liberty. Logic cells leave out buffers and tie cells, which the floorplan rebuilds from placement.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - logic cells
     - buffers and ties
     - flip-flops
     - standard-cell area (um2)
   * - 4
     - 116,765
     - 86,475
     - 30,290
     - 11,272
     - 1,480,386
   * - 3
     - 110,366
     - 80,694
     - 29,672
     - 11,109
     - 1,406,768

With ABC's plain delay script instead of the buffering and sizing script, the logic cells fall to 66,273 (4 lanes) and 63,261 (3 lanes), but the placed design was 1.9 ns further from the period (-3.47 ns against -1.59 ns before timing repair), for 4% less cell area. We kept the sizing script.

Neither lane count comes near the planned 31,000 cells. The plan assumed about 5,200 flip-flops, and the design has 11,272. The largest holders are the finger table and scheduler state (3,406), the lanes with their correlators (3,501, of which 1,024 are window buffers), the channel estimator (2,578, of which 2,016 are the 48-entry state array) and the combiner (1,298). Taking a lane away saves only 163 flip-flops and 5,781 logic cells, because the control, estimator and combiner do not shrink with it, and the combiner and the pending store grow.

We keep ``LANES`` at the planned 4. At 3 lanes a lane needs 576 of the 583 cycles of a symbol, and with the 9-cycle sample read a window can wait 584 cycles, longer than the 16 chips after which the finger's next window ends. Finger table writes then take effect a window late in the worst case, which the reference model refuses to predict. At 4 lanes a window waits at most 432 cycles, 151 cycles inside the symbol.

The planned size in the specification is corrected to the measured 86,000 logic cells at 4 lanes. The locked size bar allows 1.5 times 62,000, so 93,000 logic cells, which leaves about 7%.

Commands: ``make flow-synth`` for 4 lanes, and ``make -f flow/flow.mk FLOW_BUILD=build/trial3b SYNTH_PARAMETERS=LANES=3 build/trial3b/synth.v`` for 3 lanes.
