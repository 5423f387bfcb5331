Trial placements
================

Each run below went from the full RTL through the flow's floorplan, power grid, scan stitching and global placement, and then through flow/place.tcl, with timing at the slow corner (5% derate, 0.25 ns uncertainty, placement parasitics, ideal clocks).

Place 1: the scan enable and ripple adders
------------------------------------------

The first global placement failed at -2.757 ns on ``scan_en``, which the functional constraints left free with a quarter-period input budget::

    -2.757   slack (VIOLATED)   scan_en -> u_lane_array/g_lane[3].u_correlator/_5298_/SCE
             through 12 sg13g2_buf_1 from the timing-driven placer

In functional operation ``scan_en`` and ``test_mode`` are low, so constraints/func.sdc now holds both by case analysis, and shift.sdc holds them high. After electrical repair the worst path was -2.233 ns (TNS -1147.7 ns, 1,240 endpoints), in the combiner, the estimator and the control unit. Every one of them ended in a chain of alternating ``nand2`` cells, which is the default ripple-carry adder map. Synthesis now takes Booth multipliers (``synth -booth``) and the Kogge-Stone carry map of the flow scripts.

Place 2 to 5: register stages
-----------------------------

With fast carries the worst global-placement paths were all in RTL that did too much in one cycle. We added a register stage in each case, without changing what the ports see beyond a cycle or two of latency, and reran the bench after each change (all twelve runs pass, latency 173 cycles).

.. list-table::
   :header-rows: 1

   * - path
     - slack before (ns)
     - fix
   * - ``SOFT_SHIFT`` register to the combiner's FIFO and ``soft_data`` through the variable shift, rounding and saturation
     - -1.590
     - output stage of its own, counted by the FIFO's drop decision
   * - estimator state update into the 48-entry array
     - -0.257
     - the new state is registered before the array write
   * - combiner token match, 16-way select and 19-bit add into the accumulators
     - -1.703
     - the add takes the following cycle; tokens are at least 9 cycles apart, which an assertion checks
   * - estimator state read selected by the result bus from the lanes
     - -0.218
     - the result bus is registered at the estimator first
   * - register payload (cfg_clk) through the read multiplexer into the core's read-data register, bounded to one clk period
     - -1.191
     - bounded to two clk periods, because the payload is used only after the request's two-flop synchronizer

Place 5 after repair
--------------------

Setup repair after the register stages started from -1.208 ns (TNS -58.3 ns, 325 endpoints) and ended at -0.202 ns. Legalization then gave -1.099 ns, on one path from the combiner's output stage::

    -1.099 u_combiner/_19111_/D   (round_data[0])
     1    0.005    0.046    0.124    4.546 ^ u_combiner/rebuffer49313/X (sg13g2_buf_1)
     ...  40 sg13g2_buf_1 in series, 4.8 ns

The first pass had isolated loads behind rebuffers step by step, and the chain looked free until legalization spread it. A second pass limited to removing buffers, sizing and pin swaps removed 16 buffers and sized 40 cells:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - violating endpoints
   * - global placement
     - -1.208
     - -58.3
     - 325
   * - first setup pass
     - -0.202
     - -0.2
     - 2
   * - legalization
     - -1.099
     - -2.96
     - 15
   * - second pass and legalization
     - -0.168
     - -0.21
     - 3

The worst paths left are the combiner's output stage (-0.168 ns), inside 5% of the period (0.36 ns). Hold at the fast corner with ideal clocks is -0.257 ns (TNS -23.0 ns), all 270 endpoints on SRAM inputs, and is repaired after the clock tree. Standard-cell area after placement is 1,555,993 um2 in 105,983 cells, and utilization is 53.4% (cells and macros over the 4,009,383 um2 core).

The hold pass of the first place 5 run is why flow/place.tcl no longer repairs hold. Setup repair ended at -0.202 ns, and after the hold pass and legalization the design stood at -1.099 ns on a single soft-value path, into which the hold repair had threaded a chain of 40 ``sg13g2_buf_1`` cells (hold slack on that path afterwards: 2.37 ns). With ideal clocks hold only concerns the SRAM inputs and the sample ports, and the clock tree stage repairs it with the real clock arrivals.

The placement picture (runs/placement.png, ``make placement-image``) shows that the placer does not keep the units in their planned bands. The control unit fills the north third beside the sample banks, as planned, but the channel estimator and most of the combiner sit between the two weight pairs, and the lanes spread south into the back-end band. The registers behind one gate then span up to 2,400 um of height, which the clock tree has to balance (runs/clock_tree_trials.rst). Region constraints per band are the next floorplan step.

Not checked here: hold with propagated clocks, IR drop, and the west channel's track use (global route, below).
