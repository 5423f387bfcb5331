Moab-MUD integration notes
==========================

These notes are for the chip team that places ``moab_mud``. The block is one hard macro for IHP SG13G2. The chip places four instances side by side in a row, each serving 8 users, and chains their sample buses from west to east.

The views in views/ and the layout figures below are those of route 21, the signed-off layout of the RTL that mends five defects of release 1.0 (design review P35 to P39). It has the same ports and pins as release 1.0, and changes what the register port does across a core reset (Moab-MUD interface, Resets and the register port).

Placement and abutment
----------------------

- The outline is a 4:1 strip, 1014.24 x 4055.94 um, fixed at RTL freeze (runs/rtl_freeze.rst). The LEF abstract (views/moab_mud.lef) gives the same size. The core, where the standard-cell rows and the SRAMs stand, is 994.08 x 4033.26 um, so about 10 um along each edge of the die holds only pins, supply straps and wires.
- Every ``smp_in`` pin on the west edge has its ``smp_out`` counterpart on the east edge at the same height and on the same layer (Metal3), so two instances abut pin to pin with no routing between them.
- The sample bus is registered once inside each instance, by the west pins, and leaves on the east edge from the same flops. In an abutted pair the launching and capturing flops are therefore the same flop of each copy, with the same clock arrival relative to its own pin.
- The soft port is on the south edge. The register port, both clocks, both resets and the scan pins are on the north edge.
- The floorplan places the pins from constraints/pins.csv, one line a pin with its edge: west and east sample pins from south to north, in pairs, and north and south pins from west to east, spread evenly along the edge.
- Signals inside the block use Metal1 to Metal5. The supply pins are on TopMetal1 straps. TopMetal2 is free for the chip's own grid and routing over the block.

Keep-outs
~~~~~~~~~

- Metal1 to TopMetal1 are the block's own over the whole die: the chip routes nothing on them over the block, and its obstructions in the LEF say so. TopMetal2 is the chip's.
- Two instances abut with no gap and no halo. Their sample pins meet on Metal3 at the shared edge, and nothing else of the block stands in the outer 10 um but its supply straps, which end 10.7 um inside the north and south edges, and its north and south pins.
- The abutment is judged for timing and for pin geometry (below), and ``scripts/check_seam.py`` checks the seam itself: it puts the block's shapes near its east edge against those near its west edge, one block width further east, and runs each layer's minimum spacing rule from the kit's rule table, from NWell to TopMetal1, on the pair. On route 21 nothing across the seam breaks a rule (14 layers, runs/signoff.rst), and its bad input, the second instance 0.3 um north, fails on Metal3. ``scripts/seam_drc.py`` then runs the kit's whole DRC deck (density left out, since fill is the chip's) on a 15 um strip from each side of the seam, alone and together, and fails on any marker that only the pair has: on route 21 there is none, and the same bad input fails on M3.b (runs/signoff.rst). Density across the seam and a DRC run of two whole abutted instances were not checked; the block's DRC is clean on its own (runs/signoff.rst).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - notes
   * - ``clk``
     - 140 MHz
     - the chip's core spine; the block's insertion delay is targeted at 2.7 ns or less to match it. On route 21 it is 2.52 ns at the slow and 1.20 ns at the fast corner (extracted, runs/signoff.rst), with the sample port registers at 2.435 to 2.446 ns and 1.128 to 1.134 ns, which the chip's spine must match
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

The block's supply pins are its TopMetal1 straps: 39 vertical straps, 3.2 um wide, from y = 10.7 um to 4045.2 um, at a pitch of 50.4 um for each net, ``VSS`` at x = 20.48 um and ``VDD`` at x = 45.68 um first and alternating every 25.2 um (19 ``VDD`` and 20 ``VSS`` straps, as in views/moab_mud.lef). Below them the block's own grid reaches down to the standard-cell rails and, through Metal5 stripes, to the SRAMs' Metal4 supply pins. The chip feeds the block from its TopMetal2 grid: horizontal TopMetal2 straps of each net across the block, joined by TopVia2 to every TopMetal1 strap of the same net that they cross. The block does not care at which height the TopMetal2 straps run.

The static IR drop inside the block, from sign-off's ``ir`` with ideal supplies on all TopMetal1 straps, is 0.083% (0.999 mV) on ``VDD`` and 0.060% (0.723 mV) on ``VSS`` against 3% per rail (route 21, runs/signoff.rst). The drop of the chip's own grid down to the TopMetal1 straps comes on top and was not analyzed. The block's power at the typical corner is 133.89 mW by sign-off's ``power`` (an estimate, see below).

Metal density and fill
----------------------

The block carries filler cells in every free site of its rows, but no metal or active fill. Fill is left to the chip: density is judged over windows that span the block's edges and the abutted neighbours, and TopMetal2 over the block is the chip's, so only the chip's fill step sees the windows whole. Sign-off's ``drc`` does not check density (its note), and the density of the unfilled block was not measured.

The fill's capacitance is not in the block's parasitics, and the block meets setup by 7 ps at the slow corner. The chip should keep its fill off the block's signal layers or time the block again with its fill extracted.

Hand-off views
--------------

The hand-off is GDS, a LEF abstract, Liberty timing views at the slow, typical and fast corners, the netlist, SPEF, the SDC by mode and the pin order. We build the views from the final database with ``make views``, into build/views/. The LEF and the three Liberty files are then copied into views/ with ``make views-update`` and committed, so that the sign-off's ``rebuilt`` check can hold them against the views of the layout it judges. The netlist, the SPEF and the SDC stay in build/views/.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - LEF abstract
     - ``moab_mud.lef``
     - the final database (``write_abstract_lef``)
   * - Liberty
     - ``moab_mud_slow_1p08V_125C.lib``, ``moab_mud_typ_1p20V_25C.lib``, ``moab_mud_fast_1p32V_m40C.lib``
     - the final database with the corner's parasitics (``write_timing_model``)
   * - netlist
     - ``moab_mud.v``
     - the flow's final netlist
   * - parasitics
     - ``moab_mud_<corner>.spef``
     - an extraction of the same database with the flow's timing setup (flow/timing.tcl)
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of the mode constraints
   * - layout
     - build/flow/final.gds
     - the finish stage, streamed by KLayout from the final DEF with the kit's cell and SRAM layouts
   * - pin order
     - constraints/pins.csv
     - committed; the floorplan stage places the pins from it

The parasitics are extracted once from the final database with the kit's rules and the technology LEF's via resistance, and the capacitance is scaled by 1.12 at the slow and 0.88 at the fast corner. On route 3 this setup gave the same worst paths and slacks as the sign-off run at all three corners (runs/timing_agreement.rst), and on routes 9 and 12 the finish stage's worst setup and hold paths equal sign-off's.

LEF abstract
~~~~~~~~~~~~

The abstract has the die size, every signal pin on its edge (Metal2 on the north and south edges, Metal3 for the sample bus), and ``VDD`` and ``VSS`` as the TopMetal1 straps. The obstructions on Metal1 to Metal5 and TopMetal1 are the tool's default outline of each layer's shapes, which keeps the file at 0.6 MB (the shapes themselves gave 202 MB). On route 21 the obstructions cover about 69% of the die on Metal5, 87% on Metal4 and 91% to 94% on the other layers (the rectangles of views/moab_mud.lef summed, overlaps counted twice). On TopMetal1 it spans the whole strap field, so the chip should take TopMetal1 over the block as used. TopMetal2 is left free.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, with only that corner's standard cells and SRAM views loaded. We did not write views with several corners loaded, which by the sign-off tool's notes gives the fast view the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Both SRAMs have characterized views at all three corners, so no view rests on a typical-only or abstract SRAM model and none is marked as an estimate. The fast SRAM view is characterized at -55 C, which is the nearest the kit offers.

The views are written from the functional constraints without their drivers, port delays and loads. The timing model sets port delays and loads aside by itself, but it would add the input driver's delay into every arc. The derate and the clock uncertainty are left out of the arcs as well, and the chip applies its own.

When the views are used at the chip:

- The clock must be propagated. Each view carries the block's clock tree as clock tree path arcs, and with an ideal clock OpenSTA takes that delay out again. In a trial with an ideal clock the abutted pair's hold slack at the slow corner read 3.10 ns, against 0.92 ns with the clock propagated.
- Setup and hold values are single numbers for an input that arrives with no slew. They contain the capture clock tree at its nominal delay.
- Each clock-to-output arc is the latest arrival at the output. Every output leaves a flop of its own, so the earliest arrival differs from it only by the wire to the pin. On route 3 ``reg_ack`` was still the AND of three registers, and its earliest arrival lay up to 0.26 ns under the arc (below). It now leaves a flop of its own.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` runs five checks, and ``make views-cases`` gives each of them a bad input that it must fail.

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - fails
   * - ``scripts/check_liberty.tcl``
     - every figure of each view (setup and hold of each input for each clock edge, latest and earliest clock to each output under 20 fF, clock latency, pin capacitance) against STA of the routed database with the same corner's SPEF
     - more than 5% off, and also more than 5 ps or 0.5 fF off
   * - ``scripts/check_pins.py``
     - each ``smp_in`` pin of the LEF against its ``smp_out`` pin, and the sample pins against the RTL ports
     - a pin missing, or a counterpart not on the opposite edge at the same height, layer and size
   * - ``scripts/abutment.tcl``
     - two instances from the views, ``a`` driving ``b`` across the sample bus
     - negative setup or hold slack at any corner
   * - ``scripts/check_seam.py``
     - the GDS's shapes near the east edge against those near the west edge, moved east by the LEF's width (a band of 3 um, or three times the rule where that is wider)
     - a layer's minimum spacing broken across the seam
   * - ``scripts/seam_drc.py``
     - the kit's DRC deck without density on a 15 um strip from the east edge, one from the west edge moved east by the LEF's width, and the two together
     - a marker, by rule and position, that the pair has and neither strip alone

The floors are for short arcs. A 5 ps floor is a tenth of the 50 ps hold uncertainty. The view prints capacitance to 0.1 fF, and 0.5 fF moves an ``sg13g2_buf_2`` at the slow corner by about 1.2 ps.

Abutted timing
~~~~~~~~~~~~~~

The pair is timed in OpenSTA from the views alone, at each corner. One clock arrives at both clock pins at once, with the clock period of 7.14 ns, 0.25 ns setup and 0.05 ns hold uncertainty, and a derate of 0.95 and 1.05 on cell and net delays. The derate reaches the clock-to-output arc of ``a`` but not the capture tree inside the setup and hold values of ``b``. We therefore add 5% of the latest clock-to-output on the bus to both uncertainties. That bounds the missing derate, because the capture tree's delay to a port register is less than the clock-to-output of the same register.

If the clock of ``b`` arrives later than that of ``a`` by some offset, hold slack falls by that offset and setup slack grows by it, and an earlier clock does the reverse. The pair therefore tolerates an offset between the two clock pins from minus the worst setup slack to plus the worst hold slack, over all corners.

Results
~~~~~~~

The figures below are from ``make views-check`` in ``make signoff`` on route 21 (commit 05db736, runs/signoff.rst).

.. list-table:: Abutted pair
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
     - latest clock-to-output
     - added uncertainty
   * - slow
     - 3.933 ns
     - 0.977 ns
     - 3.807 ns
     - 0.190 ns
   * - typical
     - 5.091 ns
     - 0.566 ns
     - 2.410 ns
     - 0.121 ns
   * - fast
     - 5.730 ns
     - 0.339 ns
     - 1.624 ns
     - 0.081 ns

The clock of ``b`` may thus arrive from 3.93 ns before to 0.34 ns after that of ``a``, with hold at the fast corner binding. The bad-input case offsets it by 1.0 ns.

.. list-table:: Views against the routed database
   :header-rows: 1

   * - corner
     - figures
     - failed
     - largest difference that passed
   * - slow
     - 936
     - 0
     - 1.78% (capacitance of ``test_mode``)
   * - typical
     - 936
     - 0
     - 1.99% (the same)
   * - fast
     - 936
     - 0
     - 2.05% (the same)

Every figure agrees within the limit. On route 9, whose outputs left flops over long wires, the clock-to-output arcs of ``reg_rdata`` and ``reg_ack`` lay 30 to 90 ps (up to 9.5%) above the routed macro's; route 12 has a buffer at every port, and those misses are gone (runs/closure_3.rst). The sample pins of the LEF pass ``check_pins.py`` (37 pairs).

Estimates
---------

These figures rest on a model or a setting rather than on a measurement of the layout as the chip will see it:

- Power (133.89 mW): sign-off's ``power`` reads activity from a simulation without cell delays, so glitch power is left out.
- IR drop: static, with ideal supplies on the TopMetal1 straps; the chip's grid and any dynamic drop are not in it.
- Parasitics: the kit's extraction rules are nominal only, and the slow and fast corners scale their capacitance by 1.12 and 0.88. Fill is not in them.
- The fast SRAM view is characterized at -55 C, the standard cells at -40 C.
- The cell count of the specification (about 31,000) is an estimate; the design has 119,092 cells at synthesis by sign-off's count (route 21, runs/signoff.rst; runs/trial_synthesis.rst for the sizing).

The Liberty views themselves are not estimates: both SRAMs have characterized views at every corner, and each view agrees with the routed macro within 2.05%.
