Clock tree 2
============

The second clock tree stage ran flow/cts.tcl with gate copies, gate drivers, the balancing pass and the bounded setup repair on the second placement. It took 20 minutes on 8 threads::

    clock gates: 32 gated nets, 23 of them on copies
    clock trunk: 5 buffers, 2 levels below a feed of 2
    clock balance round 2: latest sink 3.813 ns, 288 pad buffers in all
        1984* |      41 |     304 |      258 |      0 |    96 |    +0.2% |   -1.384 |      -64.1 |     -425.7 |   1396 | u_combiner/_20723_/D
    [INFO RSZ-0032] Inserted 655 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Two earlier starts of this run were stopped by hand. The first lacked the balancing pass, which the trials had just shown to halve the skew (clock_tree_trials.rst). The second still had the trunk and tap buffers fixed in place, as the trials did. A fixed cell keeps the orientation it was created with, so half of them sat upside down against their rows (PSM-0038, unconnected supply shapes at x = 22 um), and the new cells had no supply connection until a global_connect. The buffers are now placed, not fixed, legalization turns them, and global_connect follows the tree and the repair.

Clock
-----

Measured by scripts/clock_report.tcl on cts.odb, one corner a session, with the placement estimate of the wires:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - port registers (ns)
     - cfg_clk insertion (ns)
   * - slow
     - 3.914
     - 0.765
     - 0.038
     - 0.374
   * - fast
     - 2.345
     - 0.476
     - 0.039
     - 0.184

The fast corner meets every limit. The slow corner misses insertion by 1.2 ns and skew by 0.17 ns.

Timing
------

Figures from a fresh session on cts.odb, each mode read on its own:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, fast (ns)
     - hold TNS, fast (ns)
   * - func
     - -1.971
     - -480.2
     - -0.049
     - -0.85
   * - shift
     - 9.112
     - 0
     - 0.004
     - 0

Cell area rose from 1,556,432 um2 at placement to 1,675,450 um2 (2,147 tree buffers, 288 pad buffers, 655 hold buffers and the setup repair). The stage's own summary shows func hold at +0.004 ns. It is taken after the shift pass and a second reading of func.sdc, and it differs from the fresh session by 0.053 ns for a reason we have not found, so the fresh session's figure stands. Setup is 0.55 ns worse than at placement (-1.418 ns), and the worst paths are still in the combiner.

Since this run, the balancing pass follows the electrical repair, which split five long trunk nets with 12 to 13 buffers here. On the place 5 placement the tree alone with that order gives 3.935 ns and 0.682 ns at the slow corner and 2.447 ns and 0.544 ns at the fast corner, 285 pad buffers. That order has not been through timing repair yet.

Open
----

- scan_en reaches 11,274 pins as one net, because the placement repair skips inputs under case analysis. The global router warns about it (GRT-0281), and it breaks the fanout limit of 8. It needs a buffer tree of its own, made with insert_buffer before placement repair.
- The slow corner's insertion and skew, see clock_tree_trials.rst.
