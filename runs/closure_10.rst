Closure pass 10
===============

This pass makes the finish stage judge timing (design review P34) and takes route 19 to release 1.0. Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

The finish stage judges timing
------------------------------

On route 19 the finish stage printed ``finish: passed`` on the fourth ECO round's database although hold at the fast corner was missed by 18 ps (runs/closure_9.rst). Its own checks covered placement, supply, routing, antennas, the GDS and the picture, and it only printed the worst slacks. It now times setup and hold at the slow and the fast corner in ``func`` and then in ``shift`` on its own extraction, and fails on any negative worst slack.

The bad input is the fourth ECO round's database of route 19, run through the changed stage in a folder of its own (``make finish-case`` does the same from the build folder). The stage failed in both modes::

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
