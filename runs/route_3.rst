Route 3 and the first layout
============================

``make flow-route`` and ``make flow-final`` on clock tree 6 (place 6). Routing ran at 12 threads on Metal2 to Metal5, with TopMetal1 left to the grid.

Global route took 4 minutes and left an overflow of 17, in 17 places::

    Total          2345736        835411           35.61%             3 /  2 / 17
    global route: overflow 17 in 17 congested places

Detailed route took 16 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 25934.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 6236.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 5052.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 54.        (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 6)

Antennas
--------

An earlier start of this stage ran the antenna repair after global route. Its first round found 210 violations, put in 73 jumpers and 233 diodes, and then rerouted 27,307 nets one incremental pass after another; it had not ended after 35 minutes, so we stopped it. The rounds are now a setting (``ANTENNA_ITERATIONS``), and this pass was routed without repair. ``check_antennas`` on the routed database finds 189 nets over the ratio. They are listed as a miss.

Finish
------

The finish stage checked placement, the supply connection and that every signal net has wires, renamed the 324 clock nets that shared a name with their buffer, and wrote the database, the netlist, the DEF and the GDS (137 MB) with the picture in runs/layout.png. Its own report, from a fresh extraction with one process corner for both libraries, follows; its timing lines are far from sign-off's (below):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, slow corner
     - +0.601 ns / 0
   * - hold WNS / TNS, fast corner
     - -0.196 ns / -13.95 ns
   * - shift setup / hold WNS
     - +9.571 ns / -0.196 ns
   * - standard-cell area without fill
     - 1,692,719 um2
   * - utilization (cells and macros over the core)
     - 56.8%

The sessions disagree on timing, and we have not found why:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - route stage, after the detailed router, own extraction
     - -4.155
     - -0.859
   * - finish stage, fresh session from route.odb, own extraction
     - +0.601
     - -0.196
   * - our fresh session from route.odb, on the route stage's two worst paths
     - +2.224
     - +0.231
   * - sign-off (runs/signoff.rst)
     - -4.531
     - -0.450

Sign-off is the judge, and the route stage's figure is the one closest to it. The finish stage renames nets after the constraints are read and before extraction, which may leave some nets without parasitics in its timing; this was not checked. Until it is, the finish stage's timing report is not to be used.
