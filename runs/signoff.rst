First sign-off run
==================

``make signoff SIGNOFF_ARGS=--record JOBS=12`` on route 3 ran ``signoff run signoff/moab_mud.toml`` with every check, in the modes ``func`` and ``shift`` at the slow, typical and fast corners, and then the project's own checks. It took 53 minutes, most of it in the DRC decks, LVS and the netlist-against-RTL proof. The verdict before signoff/pending was written::

    SIGNOFF FAIL moab_mud (not signed off): 22 passed; failed: rtl, routing, antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, power, ir, drc, corners, parasitics, sdc, constrained, exceptions and goals. The DRC notes that density was not checked, and LVS treats the SRAMs as black boxes.

Misses
------

Each is a row of signoff/pending.

::

    FAIL  slack        32 of 39 items passed, 307 s
        fail setup/func/slow_1p08V_125C: -4.5311 ns (at least 0), u_combiner/_19016_/Q to u_combiner/_19071_/D; 969 of 23333 endpoints miss, by 632.6 ns in all
        fail hold/func/slow_1p08V_125C: -0.97783 ns (at least 0), u_lane_array/g_lane[1].u_correlator/_5514_/Q to u_lane_array/g_lane[1].u_correlator/_5323_/D; 95 of 23328 endpoints miss, by 25.37 ns in all
        fail hold/func/fast_1p32V_m40C: -0.45002 ns (at least 0), ... 129 of 23328 endpoints miss, by 12.91 ns in all
    FAIL  electrical   0 of 19 items passed, 289 s
        fail slew/func/slow_1p08V_125C: 247 pins over; worst u_lane_array/g_lane[1].u_lane/u_gate/u_cell_band7/GATE 4.808 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 128 pins over; worst u_combiner/place74737/X 473.3 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_lane_array/g_lane[3].u_correlator/corr_clk_band6/X 32 (at most 8)
    FAIL  clocks       14 of 16 items passed, 446 s
        fail slew/func/typ_1p20V_25C: 401.8 ps (at most 150), u_lane_array/g_lane[1].u_correlator/_5286_/CLK; 59 of 11487 pins over
    FAIL  antenna      0 of 1 items passed, 128 s
        fail nets: 189 nets break an antenna rule: core_wdata[12] on Metal4 at u_reg_cdc/_0781_/SCD (ratio 288.08, at most 200.00), ...
    FAIL  routing      5 of 6 items passed, 624 s
        fail shorts: 1 shorts: VDD to VSS on Metal5 at 47.280 14.965 um
    FAIL  lvs          10 of 11 items passed, 1079 s
        fail shorts: 1 shorts: VDD [_06_/VDD (477.60, 2579.85)] with VSS [_06_/VSS (477.60, 2579.85)]
    FAIL  rtl          5 of 6 items passed, 1161 s
        fail registers: 114 of 11563 registers' next states differ from the RTL: u_combiner.sum_i[1][0], ...

Diagnosis
---------

- Timing and electrical. The flow repairs slew, load and timing only at placement and after the tree, on placement estimates. The route stage's own figure after detailed routing was -4.16 ns, close to the -4.53 ns here (the finish stage's +0.60 ns is not to be used, route_3.rst). The routed wires between bands go round the macros through the channels, and the combiner, spread over three bands by the placer, has long nets between its parts (473 fF on one buffer); we have not measured their lengths. The copied clock gates' enable nets were never buffered after the gates moved to their registers, hence the 4.8 ns slew. The worst hold paths are inside correlator 1, between registers whose clocks differ by about 1.1 ns, and the clock slew of 402 ps is in the same correlator's tree. We think its gated tree spans two bands, which was not checked. Repair on global-route parasitics, and electrical repair after the tree's gate moves, are the next steps.
- The short. The core grid connects the Metal1 rails straight up to TopMetal1, and at the south-west corner that via stack lands on Metal5 where a VSS strap of the Metal5 grid runs (a DRCFILL shape of VDD from 14.81 to 15.43 um against the strap from 13.32 to 15.12 um). We take the LVS short to be the same one, which was not checked further.
- Antennas. No repair in this pass (route_3.rst).
- RTL. Flop names of the combiner's arrays (rtl_check.rst).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, slow corner, extracted
     - insertion 2.072 ns, skew 0.729 ns (missed, latest at a weight macro's B_CLK), port spread 0.000 ns; cfg_clk insertion 0.271 ns
   * - clock report, fast corner, extracted
     - insertion 0.894 ns, skew 0.305 ns, port spread 0.000 ns (passed)
   * - scan-shift simulation of final.v, all five chains, two seeds
     - passed (2,859 to 2,860 registers a clk chain, 48 on cfg_clk)
   * - four-state simulation after reset
     - passed (10 soft words and 5 reads)
   * - floorplan and scan targets on the placed database
     - passed (utilization 53.5%)

The port spread of 0.000 ns means that all 37 sample-port registers sit on one leaf buffer; we did not check that further. The slow-corner insertion with extracted wires (2.07 ns) is well under the placement estimate of clock tree 6 (3.20 ns), which the clock report reads from the platform's wire values.

After signoff/pending was written, ``make signoff JOBS=12`` repeated the run without ``--record`` (about 53 minutes again, the DRC decks 50 of them). Every result was the same, the recorded figures matched runs/signoff.csv, and the verdict takes the pending rows into account::

    PASS  drc          3 of 3 items passed, 2971 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN moab_mud (not signed off): 23 passed; open: rtl, routing, antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
