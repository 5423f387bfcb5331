Band regions for the units (failed)
===================================

To cure the global-route overflow over the weight macros (groute_place.rst), we held each unit in its band with placement regions on the place 5 netlist: the control unit and the register crossing in the north band and west of the sample banks, lanes 0 and 1 in their band and the channel beside their pair, lanes 2 and 3 likewise, and the channel estimator and combiner in the back band. The back band's share of the free height went from 18% to 30%, taken from the lane bands (22% to 18%) and the small bands. The floorplan made four inclusive regions, each with a group that held its cells::

    region lanes01: 21363 cells
    region back: 27580 cells
    region control: 22364 cells
    region lanes23: 21362 cells

First attempt: cells added to the regions, not to groups. The placer read only the top-level region (GPL-0032 listed no other) and placed as before, with the combiner still between the weight pairs.

Second attempt: groups, and boxes of one region allowed to overlap. The placer initialized each region, but the wirelength went to 2.2e7 um at once (4.1e6 without regions) and the overflow of the lane regions rose again after iteration 1000.

Third attempt: no two boxes of a region overlap. The run did not converge either::

      500 |   0.6807 |  2.230622e+07 |   +0.61% |  1.80e-07 |
     1500 |   0.6858 |  2.250721e+07 |   +0.69% |  1.77e-07 |
     2500 |   0.6896 |  2.423529e+07 |   -1.45% |  2.18e-07 |
     4340 |   0.7105 |  2.481996e+07 |   +1.20% |  2.23e-07 |
     4340 |   0.9696 |  2.481996e+07 |   +1.20% |  5.41e-13 |  (back)

The step size of every region fell to about 1e-13 and its overflow climbed to 0.82 to 0.97, so we stopped it after 25 minutes. Without regions the same netlist converges in 1,973 iterations (12 minutes) at 3.8e6 um.

The four regions hold 92,669 cells in 3.8 mm2, and the fullest (back, with the estimator and the combiner) is under half full, so they are not over-full. The initial placement put 92,669 cells at their region's centre and the first iteration's overflow was 0.97 to 0.99 in every region, so the placer seems to start each region's cells as one point and then fails to spread them. We have not found the cause. The floorplan is back to the committed version without regions.

One region for the back end
---------------------------

A single inclusive region held only the channel estimator and the combiner in the back band (30% of the free height). The placer converged (1,234 iterations, 6.19e6 um before legalization), but legalization first failed on 775 cells::

    [INFO DPL-0034] Detailed placement failed on the following 775 instances:
    [INFO DPL-0035]  u_combiner/place49911
    [ERROR DPL-0036] Detailed placement failed.

They were buffers that timing-driven placement had made inside the region (600 in the estimator, 167 in the combiner, 8 at the top level), and the legalizer keeps every cell that is not in the region's group out of it. With such cells joined to the group before legalization (3,937 of them) the placement was legal, and the picture showed the estimator and combiner in the back band as planned. But the control unit, no longer pulled south by them, moved into the lane bands, and the lanes moved north beside the sample banks. Global route of that placement (34 minutes) was far worse::

    Metal4          709320        346534           48.85%             5 / 96 / 64093
    Total          2339920       1210901           51.75%            118 / 230 / 124109

.. list-table::
   :header-rows: 1

   * - placement
     - global-route overflow
     - nets past weight macro 0 (Metal2, Metal4)
   * - place 5, no regions
     - 10,348
     - 273, 419
   * - back-end region only
     - 124,109
     - 282, 496

A region for one unit only moves the others. The band plan needs every large unit held at once, and the placer did not converge with four regions, so the floorplan stays without regions. The scripts of this trial are not kept in the flow.
