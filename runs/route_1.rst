Route 1: global route does not converge
=======================================

flow/route.tcl started on the checkpoint of clock tree 2 (place 2, WNS -1.971 ns), with signals and clocks on Metal2 to Metal5, the floorplan's tracks and the layer adjustments of the trial global route (0.65, 0.5, 0.15, 0.15). The router saw these resources::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal2     Vertical       874060        284477          67.45%
    Metal3     Horizontal    1124865        540031          51.99%
    Metal4     Vertical       879706        704122          19.96%
    Metal5     Horizontal     978215        801331          18.08%
    [INFO GRT-0019] Found 2520 clock nets.
    [WARNING GRT-0281] Net scan_en has a large fanout of 11274 terminals.

After 31 minutes it had run two rounds of 50 extra iterations to remove overflow, had dropped the wide rule from two trunk nets to make room, and was in its third round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net51725
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2

We stopped it there, before antenna repair, fill and detailed routing, because a global route that still overflows after 100 extra iterations will not route in detail.

Diagnosis
---------

For the congestion data we ran the same global route on the same checkpoint with 5 extra iterations instead of 50 a round. It took 1.5 minutes and left an overflow of 6,555 in 4,159 places::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          284477        164369           57.78%             1 /  4 / 1247
    Metal3          540031        298198           55.22%             3 /  1 / 123
    Metal4          704122        237615           33.75%             1 /  8 / 4990
    Metal5          801331        182128           22.73%             6 /  1 / 195
    Total          2329961        882310           37.87%            11 / 14 / 6555

The die as a whole is not full (38% of the capacity). The overflow is vertical, and 3,725 of the places have no vertical capacity at all. They lie over the four weight macros, which block Metal1 to Metal4 across 703 of the 991 um width, while Metal5 runs east-west:

.. list-table::
   :header-rows: 1

   * - rows
     - vertical overflow
   * - weight macro 2
     - 2,679
   * - weight macro 1
     - 1,844
   * - weight macro 0
     - 837
   * - weight macro 3
     - 383
   * - all logic bands together
     - about 400

Every north-south net past a weight macro must use the west channel. The channel's own count (reports/route_west_channel.rpt) shows how many already do:

.. list-table::
   :header-rows: 1

   * - beside
     - Metal2 tracks used
     - Metal4 tracks used
     - tracks
   * - weight macro 0
     - 319
     - 450
     - 600
   * - weight macro 1
     - 211
     - 376
     - 600
   * - weight macro 2
     - 256
     - 428
     - 600
   * - weight macro 3
     - 185
     - 179
     - 600

About 650 nets pass weight macro 0 in the channel, and a few hundred more were laid across the macros, against the 160 that the floorplan planned. The placement puts the estimator and the combiner between the weight pairs and lets the lanes spread into the back-end band (place_trial.rst), so the window bus, the lanes' results and the estimator's traffic all cross the weight macros. The clock tree adds 2,520 clock nets, and scan_en is one net of 11,274 pins across the whole die.

Next
----

- Region constraints that hold each unit in its band, which the placement record also asks for. They shorten the north-south wires through the lane bands and remove most of the clock gate copies.
- A buffer tree on scan_en before placement repair.
- The same global route with 5 extra iterations, after each of these, to judge them in a few minutes.

The antenna repair, fill, detailed route, final checks and streaming of flow/route.tcl and flow/finish.tcl have not run on a real route. flow/finish.tcl and the streaming and picture scripts ran on an unrouted checkpoint, where they wrote final.odb, final.v, final.def, a 17 MB GDS and the picture, and failed as they should on the unrouted nets and the antenna check.
