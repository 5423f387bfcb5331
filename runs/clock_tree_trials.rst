Clock tree trials
=================

We built the clock tree of flow/cts.tcl on an earlier legal placement (the global placement of the first full netlist, 11,236 clk sinks, 12 of them SRAM clock pins) without the timing repair that follows it, and measured each version with scripts/clock_report.tcl at the slow corner. Each trial takes about a minute. The parasitics are the placement estimate, in which every clock wire gets the platform's 2.49 ohm/um whatever its layer and width.

Trunk
-----

The first trunk was a binary tree of depth 4 below a feed with a repeater every 500 um, and the tree builder put a buffer every 100 um of branch. The trunk itself was balanced (taps between 1.84 and 2.01 ns), but it cost 9 buffers from the pin, and the branches below the clock gates were up to 10 buffers deep::

    clk      sinks 11236 (12 SRAM pins)  insertion 4.975 ns  skew 2.665 ns  earliest 2.310 ns
         1    0.02    0.14    0.73    9.69 ^ u_lane_array/g_lane[3].u_correlator/u_gate/u_cell/GCLK (sg13g2_slgcp_1)
         1    0.05    0.04    0.11    9.94 ^ clkbuf_1_1_0_u_lane_array/g_lane[3].u_correlator/corr_clk/X (sg13g2_buf_16)
         1    0.03    0.04    0.12   10.06 ^ clkbuf_1_1_1_u_lane_array/g_lane[3].u_correlator/corr_clk/X (sg13g2_buf_16)

On this kit a buffer costs about 0.13 ns at the slow corner, as much as several hundred um of wire. The trunk now has a repeater every 1000 um of feed, one level that splits the bands in two halves, and a node that drives the taps of up to five bands. The tree builder puts a buffer every 300 um. That took the taps to 1.6 to 1.9 ns.

Clock gates
-----------

The placer spreads the gated units far beyond their bands. The registers behind one correlator's gate reach from 325 to 2729 um in height, and the estimator's 2016 registers from 880 to 2196 um. Each gate is now copied into every further band that holds its registers (21 to 23 copies), so that no gated tree is longer than a band. The gate cell itself is slow. Driving the SRAM clock pins and the first tree buffers, sg13g2_slgcp_1 took 0.92 ns with a slew of 0.72 ns, so each gate now has a buffer beside it. Gates sit on taps of their own, one trunk level above the register taps.

.. list-table::
   :header-rows: 1

   * - version
     - insertion (ns)
     - skew (ns)
     - earliest (ns)
   * - binary trunk, 500 um feed, 100 um branches
     - 4.975
     - 2.665
     - 2.310
   * - groups of five, 1000 um feed, 300 um branches
     - 4.141
     - 1.780
     - 2.361
   * - gate copies in each band
     - 3.909
     - 1.777
     - 2.133
   * - gate taps shared by the gates of a trunk node
     - 3.779
     - 1.664
     - 2.115
   * - same, clock wires estimated with Metal4's resistance
     - 3.111
     - 1.587
     - 1.524
   * - gate drivers, no dummy loads, gate taps a level higher
     - 3.698
     - 1.716
     - 1.983
   * - balancing pass, 261 pad buffers
     - 3.801
     - 0.801
     - 3.000

Balancing
---------

The tree builder balances each listed net on its own and does not see a gate's delay, so before balancing the ungated registers arrived between 2.0 and 2.9 ns and the gated ones between 2.4 and 3.8 ns. A pass after the tree now measures the latest sink below each register tap and each gate, and puts sg13g2_buf_4 cells (0.14 ns each) in front of the early ones until they meet the latest, in three rounds. On this placement it added 261 buffers. At the fast corner the tree then meets both limits (insertion 2.299 ns, skew 0.551 ns). At the slow corner the skew is 0.801 ns, most of it the spread inside single gated trees, and the insertion is 3.801 ns.

Result
------

No version meets the slow corner's insertion limit of 2.7 ns. Two things remain:

- Clock wires on Metal4 would take about 0.6 ns off the insertion. Whether the router puts the trunk and the upper branches there is seen only after routing.
- The slowest gated trees are 4 to 6 buffers deep below a gate of 0.5 to 0.9 ns. Placing each gated unit inside one band, as the floorplan intends, would remove most of the copies and levels.

The sample port registers stay within 0.03 ns of each other in every version, since all 37 sit in the input band under one tap.
