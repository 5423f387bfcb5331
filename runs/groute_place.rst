Global route of the placement
=============================

``make flow-groute`` on place 5 (build/flow/place.odb, the same database as run6 before the scan-enable trees) ran global route on Metal2 to Metal5 with the adjustments of flow/groute.tcl (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). It took 16 minutes and ended with congestion::

    Metal2          286645        170688           59.55%             1 /  4 / 2696
    Metal3          541829        321257           59.29%            17 /  2 / 753
    Metal4          710229        241534           34.01%             3 /  9 / 5345
    Metal5          802730        217919           27.15%            11 /  3 / 1554
    Total          2341433        951398           40.63%            32 / 18 / 10348
    [WARNING GRT-0115] Global routing finished with congestion.

West channel
------------

scripts in flow/groute.tcl count every net whose guides cross the middle height of a weight macro west of it:

.. list-table::
   :header-rows: 1

   * - weight macro
     - Metal2 nets
     - Metal4 nets
     - tracks each
   * - lane 0
     - 273 (45%)
     - 419 (69%)
     - 606
   * - lane 1
     - 272 (45%)
     - 427 (70%)
     - 606
   * - lane 2
     - 254 (42%)
     - 441 (73%)
     - 606
   * - lane 3
     - 94 (16%)
     - 162 (27%)
     - 606

About 700 nets pass each of the upper three weight macros, where the plan counted about 160 (window bus, result bus, scan, resets and the clock trunk). The channel itself is 279 um wide, far more than the plan's 55 to 90 um, and has room. The overflow is not in it: 8,029 of the 10,348 overflow units are vertical, and all but 43 of them lie east of x = 300 um, over the weight macros and the bands between them, at heights of 1,000 to 2,000 um. Over a weight macro no layer below Metal5 runs north-south, so each vertical net there must detour to the channel.

Diagnosis
---------

The placement picture (runs/placement.png) shows why: the channel estimator and the combiner sit between the weight pairs, and the lanes spread into the back band, so the result bus, the estimator's tokens and the combiner's strobes cross the weight macros in every direction. The fix is to hold each unit in its band (control in the north band and beside the sample banks, lanes 0 and 1 in their band and the channel beside their pair, lanes 2 and 3 likewise, estimator and combiner in the back band), and to give the back band the largest share of the free height. The region trial is recorded in regions_trial.rst.

The setup figures of this run (-7.2 ns) are not meaningful, because the clock net is still one net of 5,989 pins before the tree.
