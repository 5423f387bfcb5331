Channel keep-outs and band assignment
=====================================

Global route of place 5 overflowed by 10,348 (groute_place.rst), and the route stage on clock tree 3, built from the same placement, by 14,341. We counted every net whose guides cross the middle height of each macro, grouped by the units its pins belong to (place 5, Metal2 to Metal5):

.. list-table::
   :header-rows: 1

   * - macro
     - nets crossing
     - largest group
   * - weight 0
     - 679
     - lane 0 alone, 367
   * - weight 1
     - 819
     - channel estimator alone, 393
   * - weight 2
     - 809
     - channel estimator alone, 381
   * - weight 3
     - 289
     - lane 2 alone, 77
   * - bank 1
     - 904
     - control unit alone, 688

Most of the traffic past a weight macro was the internal nets of one unit that the placer had spread over both sides of it, through the west channel. The nets between units (window bus, job bus, result bus, scan, resets) were about 100 a macro, close to the plan. The units' cell areas at placement also showed why the estimator had moved north: the back band held 0.55 mm2 for 0.49 mm2 of estimator and combiner.

Fix
---

- A placement blockage now covers the west channel beside each weight macro, over the macro's height and its halo, so each band is a placement area of its own and the channel keeps its tracks for the wires between bands.
- The band shares follow the units' areas: the back band went from 18% to 32% of the free height, the north bands from 34% to 25%, the lane bands from 22% to 21%, and the window band and the band between the weight pairs, which lie between macro edges without pins, to 1% each.

Results
-------

.. list-table::
   :header-rows: 1

   * - placement
     - HPWL after legalization (um)
     - setup WNS at placement (ns)
     - global-route overflow
     - west channel use past weight 0 (Metal2, Metal4)
   * - place 5, no keep-outs
     - 4,677,032
     - -0.169
     - 10,348
     - 45%, 69%
   * - keep-outs and new shares
     - 4,506,874
     - -0.213
     - 4,750
     - 19%, 44%

The keep-outs held: no cell lies in the channel beside a weight macro, and the lane 0 and 1 band holds only those lanes. The rest of the overflow is about 50 nets at each macro that the router takes straight over it, in Metal2 and Metal4, where the macro leaves no track::

    Metal2          286453        163800           57.18%             0 /  2 / 1274
    Metal4          709926        239478           33.73%             0 /  2 / 3284
    Total          2341468        874184           37.33%            11 /  5 / 4750

The channel beside each of them was under half full. A rerun of the same global route with 200 rip-up rounds stopped on its own after 68 rounds at 4,790, so more rounds do not move these nets to the channel. They belong to cells in the east half of a band, whose detour through the west channel is up to 1,400 um. The placer still put part of the estimator and the combiner in the band of lanes 2 and 3, and part of lanes 2 and 3 in the back band, so some of them are a unit's own nets again.

Trials that were not kept
-------------------------

- Keep-outs with an inclusive region that held the estimator and the combiner in the back band: the wirelength after global placement was 6.84e6 um against 4.32e6 without the region, and legalization failed (304 cells outside rows). Stopped.
- The back-end band between the weight pairs, where its result bus meets all four lanes: the placer then put the combiner partly in the north bands and the lane 0 and 1 band, and the lanes in the middle band. Judged from the placement picture and not routed.
- Every macro 80 um from the east core edge, with a keep-out in that east channel too, and nothing else: the crossings over the sample banks went away and those over weights 0 and 3 fell to about a fifth, but this placer run spread the combiner over three bands, so the crossings at weights 1 and 2 rose, and the total stayed at 4,784. Setup at placement was -1.93 ns for the same reason.
- Global route of the keep-out placement with the router's other engine (``-use_cugr``) took 10 s and left 3,436 of wire overflow by its own measure, with no congestion report. Not pursued.

East channel and band assignment
--------------------------------

The router keeps the crossing nets over the macros because their cells lie in the east half of a band, with all pins east of the west channel, and the detour is far outside the box that the router searches. Two changes together cured it:

- Every macro stands 80 um from the east core edge, and the east channel beside every macro is a keep-out as well, so a wire from the east half of a band has a short way round.
- After global placement, each large unit whose cells lie outside its band is squeezed into it in height, keeping its own order (the 2% of cells furthest out are clamped to the band's edge), and the placer then runs again from there without its initial placement. The units and their bands: the control unit and the sample path north of the weights, lanes 0 and 1 between the first pair, lanes 2 and 3 between the second, the estimator and the combiner south of them.

The squeeze, as the placer printed it::

    band lanes01  g_lane\[1\]     11574 cells from  1153.2- 2271.3 um into  2055.2- 2666.5 um
    band back     u_combiner      11367 cells from    57.8- 3042.9 um into    11.3-  962.8 um
    band lanes23  g_lane\[3\]     11446 cells from   109.3- 1560.2 um into  1119.8- 1731.1 um

The second placement does not keep every unit in its band. Part of the combiner moved back into the two lane bands and part of lanes 2 and 3 into the back band (runs/placement.png), but each of those parts sits by the east channel, and global route then finished without overflow in under 3 minutes::

    Metal2          287073        169274           58.97%             0 /  0 /  0
    Metal4          711236        202262           28.44%             0 /  0 /  0
    Total          2345736        808868           34.48%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - placement
     - HPWL after legalization (um)
     - setup WNS / TNS at placement (ns)
     - hold WNS, ideal clocks (ns)
     - global-route overflow
   * - keep-outs and new shares
     - 4,506,874
     - -0.213 / -2.08
     - -0.247
     - 4,750
   * - east channel alone
     - 4,875,724
     - -1.928 / -228.5
     - not read
     - 4,784
   * - east channel and band assignment (place 6)
     - 4,487,383
     - -0.422 / -10.45
     - -0.263
     - 0

The placement with the east channel and the band assignment (place 6) is the one that goes on to the clock tree and routing. The squeeze on its own, followed by legalization without a second placement, failed (the legalizer could not place the estimator's cells in the crowded band, DPL-0036).
