Moab-MUD integration notes
==========================

These notes are for the chip team that places ``moab_mud``. The block is one hard macro for IHP SG13G2. The chip places four instances side by side in a row, each serving 8 users, and chains their sample buses from west to east.

Placement and abutment
----------------------

- The outline is a 4:1 strip, 1014.24 x 4055.94 um, fixed at RTL freeze (runs/ RTL freeze). The LEF abstract, when it is built, gives the same size.
- Every ``smp_in`` pin on the west edge has its ``smp_out`` counterpart on the east edge at the same height and on the same layer (Metal3), so two instances abut pin to pin with no routing between them.
- The sample bus is registered once inside each instance, by the west pins, and leaves on the east edge from the same flops. In an abutted pair the launching and capturing flops are therefore the same flop of each copy, with the same clock arrival relative to its own pin.
- The soft port is on the south edge. The register port, both clocks, both resets and the scan pins are on the north edge.
- Signals inside the block use Metal1 to Metal5. The supply pins are on TopMetal1 straps. TopMetal2 is free for the chip's own grid and routing over the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - notes
   * - ``clk``
     - 140 MHz
     - the chip's core spine; the block's insertion delay is targeted at 2.7 ns or less to match it
   * - ``cfg_clk``
     - 50 MHz
     - asynchronous to ``clk``; the block synchronizes every crossing itself
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous, active low
     - each is synchronized inside the block; either may be pulsed alone

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high. In functional operation both must be low.

Timing budgets at the boundary
------------------------------

All budgets count from the mean clock arrival at the block's registers (the sign-off's port budget), at the slow corner with 5% OCV.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``smp_*``
     - ``clk``
     - 3.6 ns, 0 ns
     - 3.6 ns, 0 ns
   * - ``soft_*``
     - ``clk``
     - 3.6 ns, 0 ns
     - 3.6 ns, 0 ns
   * - ``reg_*``
     - ``cfg_clk``
     - 10 ns, 0 ns
     - 10 ns, 0 ns
   * - scan, ``test_mode``, resets
     - own clock
     - 25% of the period
     - 25% of the period

The drivers assumed at the inputs are ``sg13g2_buf_2`` (``sg13g2_buf_8`` on the clocks), and the loads at the outputs are 20 fF.

Bring-up sequence
-----------------

1. Hold both resets for at least 12 cycles of their clocks and release them.
2. Write ``CONTROL``, then the eight ``CODE`` registers, then the ``FINGER`` entries with their delays, ``H_INIT`` and ``ENABLE``.
3. Start the sample stream at any chip. Nothing is served before the first slot start, and each finger's first symbol follows 16 chips after it.
4. Poll ``STATUS`` and ``DROPPED`` at leisure. Any set flag means the stream was out of step and the block resynchronized.

A finger or code change in operation needs no quiet period, except that a code write and an enable of the same user should be about 500 core cycles apart (see doc/interface.rst, When requests meet).

Power
-----

The grid is fed from the TopMetal1 straps, which carry ``VDD`` and ``VSS`` as the block's supply pins. The static IR drop target is 3% per rail inside the block. It is not yet measured, and the share that the chip's own grid adds comes on top.

Hand-off views
--------------

The hand-off is GDS, a LEF abstract, Liberty timing views at the slow, typical and fast corners, the netlist, SPEF, the SDC by mode (constraints/func.sdc and constraints/shift.sdc) and the pin order. None of them is released yet. The routed layout, its views and the timing of two abutted instances from the views at each corner are the next steps, and the README lists their state.
