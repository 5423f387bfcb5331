Closure pass 10
===============

This pass makes the finish stage judge timing (design review P34) and takes route 19 to release 1.0. Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

The finish stage judges timing
------------------------------

On route 19 the finish stage printed ``finish: passed`` on the fourth ECO round's database although hold at the fast corner was missed by 18 ps (runs/closure_9.rst). Its own checks covered placement, supply, routing, antennas, the GDS and the picture, and it only printed the worst slacks. It now times setup and hold at the slow and the fast corner in ``func`` and then in ``shift`` on its own extraction, and fails on any negative worst slack.

The bad input is the fourth ECO round's database of route 19, run through the changed stage in a folder of its own, and again by ``make finish-case`` after the release run (``ok   finish case: FAIL timing: func hold at the fast corner misses by 0.018 ns at u_channel_est/_30122_/D``). The stage failed in both modes::

    finish: func worst setup at the slow corner 0.007 ns, u_lane_array/g_lane[0].u_correlator/_5440_/Q -> u_lane_array/g_lane[0].u_lane/_15270_/D
    finish: func worst hold at the slow corner 0.139 ns, u_lane_array/g_lane[3].u_lane/_15716_/Q -> u_lane_array/g_lane[3].u_lane/u_weights/u_macro/B_DIN[16]
    finish: func worst setup at the fast corner 2.135 ns, soft_ready -> u_combiner/_20821_/D
    finish: func worst hold at the fast corner -0.018 ns, u_lane_array/_1242_/Q -> u_channel_est/_30122_/D
    FAIL timing: func hold at the fast corner misses by 0.018 ns at u_channel_est/_30122_/D
    finish: shift worst setup at the slow corner 21.182 ns, rst_n -> u_combiner/_20168_/RESET_B
    finish: shift worst hold at the slow corner 0.139 ns, u_lane_array/g_lane[3].u_lane/_15716_/Q -> u_lane_array/g_lane[3].u_lane/u_weights/u_macro/B_DIN[16]
    finish: shift worst setup at the fast corner 26.451 ns, rst_n -> u_combiner/_20492_/RESET_B
    finish: shift worst hold at the fast corner -0.018 ns, u_lane_array/_1242_/Q -> u_channel_est/_30122_/D
    FAIL timing: shift hold at the fast corner misses by 0.018 ns at u_channel_est/_30122_/D
    finish: 2 failed

The change alters the finish stage's script, so ``make`` runs the stage again on the fifth ECO round's database; the stages before it are unchanged.

On the fifth ECO round's database the changed stage passed in both modes (build/flow/final.log of the release run below)::

    finish: func worst setup at the slow corner 0.007 ns, u_lane_array/g_lane[0].u_correlator/_5440_/Q -> u_lane_array/g_lane[0].u_lane/_15270_/D
    finish: func worst hold at the slow corner 0.139 ns, u_lane_array/g_lane[3].u_lane/_15716_/Q -> u_lane_array/g_lane[3].u_lane/u_weights/u_macro/B_DIN[16]
    finish: func worst setup at the fast corner 2.133 ns, soft_ready -> u_combiner/_20821_/D
    finish: func worst hold at the fast corner 0.023 ns, u_lane_array/_1247_/Q -> u_channel_est/_30127_/D
    finish: shift worst setup at the slow corner 21.182 ns, rst_n -> u_combiner/_20168_/RESET_B
    finish: shift worst hold at the slow corner 0.139 ns, u_lane_array/g_lane[3].u_lane/_15716_/Q -> u_lane_array/g_lane[3].u_lane/u_weights/u_macro/B_DIN[16]
    finish: shift worst setup at the fast corner 26.451 ns, rst_n -> u_combiner/_20492_/RESET_B
    finish: shift worst hold at the fast corner 0.023 ns, u_lane_array/_1247_/Q -> u_channel_est/_30127_/D
    finish: passed

Release 1.0
-----------

Commit cff8d71 was cloned afresh and its build folder linked to the one that holds route 19. ``make signoff SIGNOFF_ARGS=--record JOBS=10`` ran the finish stage (8 minutes), whose script had changed, and no earlier stage; the views it built again, and the layout picture, were equal byte for byte to the committed ones, and runs/signoff.csv was left unchanged. It gave SIGNOFF PASS (30 checks) with every own check passing. ``signoff run signoff/moab_mud.toml --release`` at the same commit gave SIGNOFF PASS (31 checks). The verdicts and the own checks' figures are in runs/signoff.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - route 19, commit 94dd6c1
     - release 1.0, commit cff8d71
   * - setup at the slow corner (ns)
     - +0.00724
     - +0.00724
   * - hold at the fast corner (ns)
     - +0.022613
     - +0.022613
   * - clock insertion and skew, slow (ns)
     - 2.641, 0.440
     - 2.641, 0.440
   * - clock insertion and skew, fast (ns)
     - 1.324, 0.325
     - 1.324, 0.325
   * - Liberty views, largest difference
     - 1.85%, 1.89%, 2.06%
     - 1.85%, 1.89%, 2.06%
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks; with ``--release``, 31

Seam of two abutted instances
-----------------------------

After the release, ``scripts/check_seam.py`` was added to ``make views-check``: it puts route 19's shapes near the east edge of the GDS against those near its west edge, moved east by the LEF's width of 1014.24 um, and runs each layer's minimum spacing rule from the kit's rule table on the pair, less what each side shows alone. ``make views-check views-cases`` on the release's build folder (the other three checks gave the figures of runs/signoff.rst again)::

    Metal2     Mn_b   0.21 um  a    0 shapes  b    2 shapes  across the seam 0
    Metal3     Mn_b   0.21 um  a   37 shapes  b   48 shapes  across the seam 0
    Metal4     Mn_b   0.21 um  a    0 shapes  b    8 shapes  across the seam 0
    Metal5     Mn_b   0.21 um  a    0 shapes  b    9 shapes  across the seam 0
    check_seam: passed, 14 layers, instances 1014.24 um apart
    ok   tests/cases/views/seam_offset.txt: FAIL Metal3: spacing under 0.21 um across the seam at x 1014.054 to 1014.426 um, y 3308.019 to 3308.121 um

Near the east edge only the 37 ``smp_out`` pins stand, on Metal3; near the west edge the 37 ``smp_in`` pins and other wires and vias on Metal2 to Metal5 come within 3 um of the edge (Via2 to Via4 have 4, 6 and 10 shapes there). NWell, Activ, GatPoly, Metal1, Via1, TopVia1 and TopMetal1 have no shape within their band on either edge. Only minimum spacing is checked: wide-metal spacing, density and rules between layers are not.

``scripts/seam_drc.py`` was added to ``make views-check`` next: it runs the kit's DRC deck (``run_drc.py --no_density``) on three flattened strips of route 19's GDS, the 15 um at the east edge (a), the 15 um at the west edge moved east by the LEF's width (b), and both together, and fails on any marker, by rule and position, that the pair has and neither strip alone. The clipped cells and wires at the strips' inner edges give thousands of markers, the same in each strip alone as in the pair. ``make views-check views-cases``::

    seam_drc: a     21705 shapes,  3171 markers
    seam_drc: b     26498 shapes,  3718 markers
    seam_drc: pair  48128 shapes,  6889 markers
    seam_drc: 0 markers of a or b alone are not in the pair (shapes merged at the seam)
    seam_drc: passed, no marker only in the pair (band 15 um, instances 1014.24 um apart)
    ok   tests/cases/views/seamdrc_offset.txt: FAIL M3.b: edge-pair: (1014.055,3308.02;1014.24,3308.02)|(1014.425,3308.12;1014.24,3308.12)

With the second instance 0.3 um north the pair alone has 37 markers, all of M3.b, one at each sample pin. Density across the seam and a DRC run of two whole instances were not checked.

Rebuilding the release's stages
-------------------------------

The two release runs took every stage before the finish stage from the build folder. To show that the release's committed scripts build the same databases, the stages were built again after the release, each in a checkout of commit cff8d71 of its own, side by side at the flow's thread counts (4 for synthesis to global route, 12 for the routing stages):

- build b7, from an empty folder: ``make flow-grt``, synthesis to global route (16:19 to 17:13; global placement 13 minutes, placement 10, tree 10, global route 19);
- build b8, with the release folder's stages through the first ECO round copied in, dates kept: ``make flow-eco5`` ran the second to fifth ECO rounds (16:20 to 18:30; 27, 55, 24 and 24 minutes).

Every database came out byte for byte equal to the one that was signed off::

    cmp b7/flow/synth.v       b5/flow/synth.v          (equal)
    cmp b7/flow/floorplan.odb b5/flow/floorplan.odb    (equal)
    cmp b7/flow/grid.odb      b5/flow/grid.odb         (equal)
    cmp b7/flow/gplace.odb    b5/flow/gplace.odb       (equal)
    cmp b7/flow/place.odb     b5/flow/place.odb        (equal)
    cmp b7/flow/cts.odb       b5/flow/cts.odb          (equal)
    cmp b7/flow/grt.odb       b5/flow/grt.odb          (equal)
    cmp b8/flow/eco2.odb      b5/flow/eco2.odb         (equal)
    cmp b8/flow/eco3.odb      b5/flow/eco3.odb         (equal)
    cmp b8/flow/eco4.odb      b5/flow/eco4.odb         (equal)
    cmp b8/flow/eco5.odb      b5/flow/eco5.odb         (equal)

With the route and first ECO stages rebuilt from global route in closure pass 9 (build b6, equal), and the finish stage run in the release itself, each stage of release 1.0 has been built from the committed scripts and gave the signed-off database. The chain was not run in one piece from an empty folder; by these stage times and build b6's (route 51 minutes, first ECO round 41, at a lower priority) it takes about 5 hours. The equality holds at the flow's fixed thread counts; another count was not tried.
