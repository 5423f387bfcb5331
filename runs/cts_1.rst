Clock tree 1: lost at the summary
=================================

The first clock tree stage on the second placement (WNS -1.418 ns, TNS -448.9 ns at placement) ran for 24 minutes and stopped before it wrote its checkpoint::

    [INFO DPL-0023] HPWL delta               -1.7 %
    [ERROR STA-0341] incomplete command at end of file.

The reports of the stage were complete, and the summary file was opened but empty. OpenSTA reads a script line by line while it runs it, and flow/cts.tcl had been edited during the run, so the reader met a changed file. Nothing was wrong with the script itself. Since then every stage runs from a copy of the flow scripts taken at its start, and the clock tree stage writes cts.odb ahead of its reports.

What the run showed before it stopped:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - setup repair (1,400 iterations, 20 minutes)
     - WNS -1.866 ns, TNS -617.2 ns, 814 endpoints
     - WNS -1.500 ns, TNS -564.9 ns, 816 endpoints
   * - hold repair, function
     - WNS -0.860 ns, TNS -60.3 ns, 607 endpoints
     - 91 delay buffers, one endpoint 0.051 ns inside the margin
   * - hold repair, shift
     - WNS -0.051 ns
     - 2 delay buffers, met

The tree of this run was the one before the gate drivers (see clock_tree_trials.rst). It used 2,146 sg13g2_buf_16 and 684 dummy loads, which the tree builder adds to even out branches. The dummy loads serve no function and are now turned off (-dont_use_dummy_load). The next run bounds setup repair to 600 iterations, because the remaining misses are logic depth in the combiner and the estimator, which sizing does not reach.
