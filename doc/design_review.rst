Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete cases through it and reported faults they could show. A second reading of the plan added six cases (R1 to R6) on ordering and reset hazards. Each fault below is settled in doc/specification.rst or doc/interface.rst, and each serious one has a test or run that fails without its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - serious
     - After a reset, finger A (delay 0) is first served at symbol 1 and finger B (delay 8 half-chips) at symbol 0. Symbol 0 waits for A forever, and symbol 2 later reuses its accumulator with the old partial sum. A delay change from 30 to 32 half-chips serves symbol 0 twice.
     - Windows carry their number. Members of a symbol are set only by window ends, and a symbol completes once every enabled finger has ended that number. A window whose number is not above the finger's last is not served.
     - bench ``bringup``, ``delay_change``, ``core_reset``
   * - L2
     - serious
     - Core reset released at chip 2200 of a slot starts the chip index at 0, so windows are 152 chips off and a wrapping window reads SRAM words never written.
     - Nothing is written or served before the first slot start. A misplaced slot start or parity error moves the index and restarts the fill.
     - bench ``early_reset``, ``alignment``; gate-level runs from random SRAM contents
   * - O3
     - serious
     - Every update is a multiple of the projected samples, so rounding builds up a component along the code (with the all-ones code the weights reach the rail). Full-scale weights and samples overflow a 24-bit sum by one.
     - The update takes out ``s[k] c / 16`` before rounding, weights saturate to plus or minus 2047, products are narrowed by one bit, and the accumulation is proved exact.
     - model long run (model/README.rst), bench ``saturation``
   * - L4
     - serious at 3 lanes
     - At 3 lanes a lane needs 576 of 583 cycles, so a finger can be served after its next window ends and its symbols can arrive out of order.
     - Pending store two deep and three accumulators per user at 3 lanes; one deep and two at 4 lanes.
     - bench ``same_chip`` (latency figure)
   * - B2
     - serious
     - Separate west input and east output registers, 0.3 ns apart, fail hold across two abutted instances at the fast corner.
     - One register by the west pins feeds the store and the east pins. Sample ports carry a minimum delay of 0.
     - placed timing at the fast corner (runs/)
   * - B1
     - serious
     - At 53% and 4:1 the channel beside the weight macros is about 75 um, not 100 um.
     - Utilization is defined, the channel planned at 55 to 90 um, vertical traffic limited, track use reported at global route.
     - global-route report of the west channel (runs/)
   * - O4
     - moderate
     - A throughput figure counted internal events and missed output drops.
     - ``soft_symbols_per_kcycle`` is counted at the south port, and the run fails on any drop.
     - bench ``workload``
   * - L5
     - moderate
     - A long stall drops 32 symbols per user and the next word's symbol number looks continuous.
     - Gap flag on the first word after a drop, drop counter.
     - bench ``backpressure``
   * - B3
     - moderate
     - A two-stage multiplier makes the turnaround either collide or exceed 4 cycles.
     - The frame is counted by multiplier issue, with filter in 0 to 15 and update from 18 or 19.
     - assertion in ``moab_mac_lane``
   * - B4
     - moderate
     - SRAM clock pins planned early took up most of the skew budget.
     - SRAM clock pins are balanced with the registers and counted in the skew.
     - clock skew script at the first routed run
   * - B5
     - minor
     - SRAM input hold rises with the clock pin's slew.
     - Sharp SRAM clock slew and delay cells on SRAM inputs.
     - hold at both corners in the first routed run
   * - R1
     - serious
     - A delay write applied at the window end on which the window became pending lets the lane read that window with the new delay, 432 cycles later, from chips partly 512 chips old.
     - A table write is applied only when the finger has no window pending or being read, so every window is read with the entry under which it ended.
     - bench ``delay_change`` (write of 30 half-chips during window 5)
   * - R2
     - serious
     - ``cfg_rst_n`` falling while the core's synchronized request is high clears the address and data under it, so the core can write another finger's entry.
     - Address, data and direction are held in flops without reset, loaded only while request and synchronized acknowledge are low. Read data likewise against a core reset.
     - bench ``cfg_reset`` (reset during an open write, other entries read back unchanged)
   * - R3
     - serious
     - Disabling finger F while its symbol is open lets finger A's next symbol leave first, or a later token of F reopen a symbol that was emitted without it.
     - A finger stays owed in every symbol whose window it ended while enabled, and a user's symbols leave in number order.
     - bench ``bringup`` (disable in mid-stream, both delay orders)
   * - R4
     - serious
     - After an alignment jump a new window 0 of finger A is added to the accumulator still open for the old symbol 0.
     - A resynchronization closes every open symbol as dropped, sets every gap flag, clears pending windows and window numbers, and restarts every finger.
     - bench ``alignment`` (slot start at chip 24 with a symbol open)
   * - R5
     - serious
     - A code write between two fingers' window ends of one symbol mixes old and new codes in one soft word.
     - The new code applies from the first symbol number that no finger of the user has ended, to all its fingers, with their adapted parts restarted.
     - bench ``code_change``
   * - R6
     - serious
     - Two words of one antenna a few cycles apart overflow the one-word write buffer without any error, leaving a 512-chip-old sample in every window that covers it.
     - Same-antenna words must be at least 10 cycles apart. An overflow sets ``SAMPLE_OVERFLOW`` and resynchronizes.
     - bench ``alignment`` (two antenna-0 words 3 cycles apart)

Later findings
--------------

Reading the first routed layout (route 3) and its sign-off run, and the closure pass that followed (runs/closure_1.rst), gave these faults. The last column names the run or test that shows each fix, or says that none has yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - On one routed database the flow read -4.16 ns (route stage), +0.60 ns (finish stage) and +2.22 ns (a fresh session) of setup slack against sign-off's -4.53 ns, and the clock report gave 2.07 ns of insertion where the tree has 4.20 ns. Closure steered on these figures would have stopped early.
     - Extraction is written to SPEF and read back for each corner with sign-off's capacitance scale, via resistance follows the technology LEF, nets named like a clock buffer are renamed, and the constraints are read after the parasitics. The flow's estimates use the same via resistance and capacitance scale.
     - runs/timing_agreement.rst (same endpoints and slacks as sign-off at three corners)
   * - P2
     - serious
     - The placer spread units across the weight macros: a correlator reached from the back end to the window band, the combiner lay in three bands, and lanes 2 and 3 moved back after the band assignment. Unit-internal paths ran round 703 um macros (worst setup -4.53 ns inside the combiner, worst hold and clock slew inside correlator 1).
     - Placement regions per band after the squeeze, legalized inside the regions. A unit may have at most 2% of its cell area outside its band.
     - ``make band-check`` (fails on route 3's placement with five units outside their bands, and on tests/cases/flow/bands_unit_spread.tcl)
   * - P3
     - serious
     - VDD met VSS on Metal5 at (47.280, 14.965) um, where a rail's via stack to TopMetal1 passed through a strap of the other net. The tool lays VSS first and takes the strap offset to its centre line, so every strap lay between rails.
     - Each full-width Metal5 strap is centred on a rail of its own net.
     - scripts/check_floorplan.tcl (199 of 199 straps off their rails on route 3's grid, none on the new one; tests/cases/flow/floorplan_strap_rail.tcl). Sign-off ``routing`` and ``lvs`` have not run on a layout with the new grid.
   * - P4
     - moderate
     - ``reg_rdata`` was launched by clk onto a cfg_clk port, so its crossing was not checked and the Liberty view would give it arcs from clk.
     - Read data is registered on cfg_clk when the synchronized done flag rises, and ``reg_ack`` follows a cycle later.
     - bench ``cfg_reset``, ``registers`` (fail against the old read path); sign-off ``crossings`` on the placed netlist
   * - P5
     - moderate
     - After a register port reset, a done flag still high in the core reloaded ``reg_rdata`` without an acknowledge.
     - Read data is loaded only while a request is open.
     - none yet: no bench stimulus leaves a done flag high across a register port reset
   * - P6
     - minor
     - The estimator read its 48-entry state array with a 6-bit index, which left 672 read paths undriven for codes 48 to 63.
     - The read selects zero for those codes, and an assertion holds the index below 48.
     - synthesis ``check`` (no undriven nets); the assertion in every bench run
   * - P7
     - minor
     - Synthesis widened the combiner's sum arrays into two words, and 114 flops lost their RTL element names.
     - Arrays are mapped without widening ahead of synthesis.
     - sign-off ``rtl`` on the placed netlist (7 of 7 items; 380 of 37,141 compare points rest on random cycles)
   * - P8
     - serious
     - Antenna repair after global route legalized every cell again, and the router then took up 27,848 nets for over 35 minutes, so 189 nets were left over the ratio.
     - Diodes go in on the routed layout with every other cell locked, and only the nets with a new diode are routed again.
     - none yet: the repair has not run on a routed layout of this netlist
   * - P9
     - moderate
     - The tree builder left small gated nets on their root buffer, with up to 32 sinks against the fanout limit of 8.
     - Such sinks are split into clusters of eight behind buffers of their own.
     - none yet: the new tree had no such net, and sign-off has not run on it
   * - P10
     - serious
     - The combiner took membership, settled numbers and resynchronization straight from the control unit, 3 mm away, into 4.5 ns of accumulator logic. With the units in their bands the placed design read -4.97 ns on that path.
     - The combiner registers these inputs first, all delayed alike, and since closure pass 1 the soft-value shift too, whose paths into the rounding stage led that pass's reports (-2.40 ns after the tree).
     - the bench passes unchanged; the shift's register has not been through a layout yet
   * - P11
     - moderate
     - ``reg_ack`` was the AND of three registers, so its earliest clock-to-output lay 13-15% under the Liberty view's single arc, and the chip would read more hold margin than there is.
     - ``reg_ack`` leaves a flop of its own, high in exactly the same cycles.
     - the bench (unchanged results); the Liberty check has not run on a layout with it
   * - P12
     - moderate
     - The floorplan still derived the core from the netlist's cell area, so a changed netlist moved the frozen outline (0.48 um narrower on this pass).
     - The core is fixed at 2071 sites by 1067 rows, and the floorplan stops if the netlist fills it more than 3 points off the plan.
     - the floorplan stage (core 994.08 x 4033.26 um)
   * - P13
     - serious
     - Held in the north band, the control unit, the sample store and the input stage overflow global route between the bank macros, by 9,349 on one placement and 88,041 on another of nearly the same netlist. The placer saw no bank inside the north region (it sees only the region's own group's fixed cells), spread the units over the banks, and legalization pushed them into the pockets between the banks: 67.1% and 77.0% full against 45.8% and 43.7% in the rest of the band.
     - The banks join the north group for the refinement. The pockets are then 49.2% full against 50.5%, and the global route trial overflows by 1,738, none of it in the north band.
     - ``make band-check`` (pocket test, fails on both earlier placements and on tests/cases/flow/bands_pocket_crowd.tcl); runs/closure_2.rst
   * - P14
     - moderate, open
     - The clock script gives each register to the band with the nearest centre line, so registers at the top of a lane band went to the thin window band and each lane's gate was copied. The tree's insertion is 3.68 ns at the slow corner against 2.7 ns.
     - Registers go to the band that contains them (three copies instead of eight on a trial). The insertion came from the clock wires' resistance: the tree was planned and routed on the platform's thin-layer value (2.49 ohm/um). Clock nets now route on Metal4 and Metal5 only (0.63 and 0.68 ohm/um) and the tree is planned with their mean: the latest branch came to 2.64 ns on the trial placement, against 3.69 ns. Routed and extracted, closure pass 2's tree has 3.328 ns insertion and 0.971 ns skew at the slow corner (a weight macro's clock pin latest). With P19 and P20 fixed, route 12 has 2.960 ns and 0.877 ns; the registers span 2.08 to 2.70 ns, and the clock pins of two weight macros, whose branches the balance padded on estimates, come 0.55 ns over the target. Still open.
     - runs/closure_1.rst, Trials after the pass; runs/closure_2.rst; runs/closure_3.rst; ``make clock-report``
   * - P15
     - moderate
     - The function constraints hold ``scan_en`` and ``test_mode`` by case analysis, and the electrical repair leaves constant nets alone, so the test enables of the clock gates, which the tree moves up to 2.4 mm from their driver, keep 3.3 to 4.4 ns of transition against 2.5 ns.
     - ``repair_design`` runs with both ports free (``unset_case_analysis``) in every stage from placement to the ECO.
     - sign-off ``electrical`` on route 12: no standard-cell pin over its limit; runs/closure_3.rst
   * - P16
     - serious
     - The kit allows 2.5 ns of transition at the slow corner, so the repair leaves weak gates on long wires: the worst setup path of closure pass 2 (-1.98 ns) passes a ``nor4`` that drives 0.163 pF at 2.16 ns of transition (1.96 ns of delay).
     - Every stage from placement to the ECO repairs to 1.0 ns (``REPAIR_MAX_TRANSITION``). The ECO's repair then changes few nets (598 on route 11, 884 on route 12 with the setup and hold repairs), which route clean; route 9's ECO trial at 1.0 ns changed 3,731 nets and did not.
     - runs/closure_2.rst, ECO trial; runs/closure_3.rst (setup -0.779 ns on route 12)
   * - P17
     - moderate
     - 105 ports meet logic with no buffer between (registered outputs, gates on the register port's inputs), which sign-off's ``electrical`` does not accept.
     - Every port gets a buffer before the placement's repair (``buffer_ports``).
     - sign-off ``electrical`` (``port_buffers`` passes on route 12)
   * - P18
     - moderate
     - The Liberty views' clock-to-output arcs of ``reg_rdata`` and ``reg_ack``, which now leave ``cfg_clk`` registers, lie 40 to 90 ps (5 to 9.5%) above the routed macro's at all three corners; every other arc agrees within 5%.
     - Gone on route 12, where every output leaves a port buffer (P17): all 935 figures a corner agree within 2.2%. That the buffers are the reason is inferred, not tested apart. On route 9 every output arc was offset, not only these: ``soft_data[0]`` reads 3.443 ns in the slow view against 3.356 ns on the routed macro, which passes only because the arc is long. The view's table at the output pin's own capacitance (0.095 pF) plus the load gives the view's figure, and its table rises 5.3 ns/pF at small loads where the routed macro rises 0.35 ns/pF. How the timing model treats an output driven over a long wire was not examined further.
     - ``make views-check``, runs/closure_2.rst, runs/closure_3.rst
   * - P19
     - serious
     - The tree builder moves the root driver of each listed net to the root of its tree, so every clock gate's buffer stood 225 to 514 um from its weak gate cell. On route 9 one weight macro's gate took 0.92 ns and its driver 0.48 ns, and that macro's clock pins were the latest sinks (3.33 ns; skew 0.97 ns against 0.6 ns). A gate of SRAM clock pins also stood at the macro's corner, 350 um from the pins.
     - Each driver goes back beside its gate after the tree is built, and a gate of SRAM clock pins goes to the pins.
     - runs/closure_3.rst; ``make clock-report`` on routes 11 and 12
   * - P20
     - serious
     - The balance target is the latest branch, and it was set by the back band: the estimator's gate shared a tap with lane gates 1.2 mm north, and its tree and the back band's register tree (2,016 and 2,266 sinks) got a buffer every 150 um, about 1 ns below their roots. Every other branch is padded up to that target, so the insertion follows it (2.63 ns on estimates, 3.33 ns routed on route 9, against 2.7 ns).
     - Gate taps serve gates within 400 um of height, and tree branches get a buffer every 300 um: target 2.33 ns on the same placement.
     - runs/closure_3.rst; ``make clock-report`` on route 12
   * - P21
     - serious
     - The estimator's token entered the combiner unregistered and ran through the finger decode, the match of all 16 accumulators and their select in one cycle, across the back band: -1.34 ns on closure pass 3's routed layout, 79 endpoints.
     - The combiner registers the token at its input, as it does the control inputs; both are one cycle late alike.
     - the bench (16 of 16, latency 174 cycles) and ``make mutants``; route 12
   * - P22
     - serious
     - The ECO stage's router left a clock trunk net open without counting a violation: on route 11 a 504 um Metal4 segment west of the core was gone after the ECO, the same three nets in two ECOs with different repairs, and only the finish stage's extraction noticed (three partly annotated drivers). The layout would have failed LVS.
     - The ECO stage extracts its result in a session of its own, routes every net that the extraction finds open again (two rounds at most) and stops if one stays open. From route 19 on, the route stage repairs antennas before any hold, and the ECO stages hold the nine trunk nets' wires as FIXED, so that the router routes round them. Why the router left trunk nets open in the earlier ECO rounds was not traced.
     - flow/opens.tcl, which listed the three drivers on route 11's ECO database; runs/closure_3.rst; on routes 13, 14 and 15 the step routed ``clock_trunk_0_net`` and ``clock_trunk_4_net`` again after the stage's hold repair, and a scan path between the estimator and the combiner, with 0.34 ns of clock skew between their bands, missed hold by 0.067 to 0.108 ns at sign-off, which the stage's own hold repair had not seen (the likely cause, not traced); design review P30 times hold after the step, and on route 16 the step routed three trunk nets again and hold was met (+0.021 ns at the fast corner) without a further round. The router's cause is still not known. On route 18 the same nets, routed again in each ECO round, kept their length but took two to three times the vias and runs on Metal2 and Metal3 (``clock_trunk_4``: 27 vias and 1,336 ohm after detailed routing, 70 vias and 2,311 ohm after the second round), and the clock insertion at the slow corner rose from 2.561 ns to 2.777 ns on the combiner's branch. Every net routed again there carries the tree stage's ``clock_trunk`` non-default rule, and the antenna rounds had put diodes on four of them (runs/closure_7.rst). Closure pass 8 held the nine trunk nets' wires as FIXED through the first ECO round, so that the router would route round them; the antenna repair took the wires of the two that got diodes (``clock_trunk_1_net``, ``clock_trunk_3_net``), and neither the antenna rounds' routing nor a round of the open-net step routed them again, while the open net check, which lists only partly extracted drivers, did not see them. Releasing the hold for the antenna rounds left all nine without a wire. Probes on a small design showed why: the detailed router keeps a net that it once read as FIXED fixed for the rest of the session, and routes it again only in a new session. The route stage now repairs antennas itself, before any hold, and the ECO stages hold the trunk wires; on route 19 the first ECO round kept all nine trunk wires, the open-net step found none open and the slow-corner insertion read 2.592 ns (2.599 ns after the route stage), through the first ECO round only (runs/closure_8.rst). The open-net step now also routes nets with no wire at all, which its extraction does not list. Route 19's second and third ECO rounds kept all nine trunk wires too and found no open net, and on the finished layout the clock report passed at both corners (slow: insertion 2.594 ns, skew 0.376 ns; fast: 1.236 ns, 0.228 ns; runs/closure_9.rst)
   * - P23
     - serious
     - On route 12 the worst setup path (-0.779 ns at the slow corner) ran from an accumulator's symbol number through the order compare, the priority over the 16 accumulators and the select of the sums into the combiner's emit registers, 6.5 ns of logic in one cycle.
     - The completion test is registered and the grant is taken from it a cycle later, with the terms that can change in between (open, settled, member strobe, resynchronization) tested again; an assertion holds that a candidate is ready in both cycles.
     - the bench (16 of 16, latency 175 cycles), the assertion seen to fire on a trial edit, ``make mutants`` (runs/mutants.rst). Route 13 is the first layout with it.
   * - P24
     - moderate
     - The second setup path of route 12 (-0.556 ns) ran from the input stage's ``chip_antenna`` register through the antenna compare of all 48 fingers, the window-end test and the service decision into 16 control registers. One register fed the compare of every finger.
     - The input stage decodes the write event per antenna into its register (``chip_event[1:0]``), so each finger's test starts from a register of its own antenna, with half the fanout and one gate less. The cycle timing is unchanged.
     - the bench (16 of 16, latency 175 cycles) and ``make mutants`` (survivors as before, renumbered); on route 13 no path from the input stage is among the 20 worst endpoints of the global route or the final reports
   * - P25
     - moderate
     - The tree stage pads each SRAM clock pin to the latest register on placement estimates. On route 12 the weight macros' pins came about 0.5 ns later once routed and set the slow corner's insertion (2.96 ns against 2.7 ns) and skew (0.88 ns against 0.6 ns). The macros block the lower metals and clock nets keep to Metal4 and Metal5, so the routes to these pins are longer than estimated.
     - The global route stage reads each SRAM clock pin on the global routes and takes pad buffers off the end of its chain while the pin is later than the latest register, then routes the changed nets again.
     - route 13 (runs/closure_4.rst): the step ran and removed nothing, because the two late pins (lanes 1 and 2, 3.15 and 3.11 ns against 2.86 ns) have no pads of their own and hang on a gate copy whose input was padded. Still open. A later probe (runs/closure_6.rst) found that the padding is right on the tree stage's own wire model, and that the pins are late because the gate copy step bands a macro by its centre: the centres of the lane 1 and 2 weight macros are nearest the channel between them, so each lane gate got a copy for its SRAM pins, and the two copies share one tap in that channel, whose net routes round both macros (1,622 um, 0.695 ns extracted against 0.316 ns estimated). Banding each SRAM clock pin by its own place made no copies in a trial of the tree stage and gave 2.689 ns insertion and 0.339 ns skew on global routes, against 3.174 and 0.872 ns. The tree stage now does so; route 18's global route stage put every SRAM clock pin under the latest register (2.680 ns), and on its detailed routing the clock report passes at both corners (slow: insertion 2.561 ns, skew 0.341 ns). After route 18's ECO rounds, sign-off's run gave skew 0.555 ns at the slow corner (route 17: 0.753 ns), and insertion 2.777 ns, the rise from 2.561 ns coming from the trunk nets routed again (P22, runs/closure_7.rst).
   * - P26
     - serious
     - The ECO stage times its repairs on the extracted SPEF, so the resizer has no estimate of its own, and every net that a repair makes or changes is timed by the library's default wire load, which is close to nothing (``EST-0027 no estimated parasitics. Using wire load models``). On route 13 the electrical repair put a ``sg13g2_buf_1`` in front of 1,150 um of wire (399 fF), and setup went from -0.343 ns on the stage's own figures to -2.645 ns at sign-off.
     - The stage makes the placement estimate first and reads the SPEF over it: untouched nets keep their extracted parasitics, and nets that a repair makes or changes get the estimate.
     - a probe on route 13's routed database (the same extracted slack, -0.738 ns; a new net at 0.0411 pF of wire where it had 0.0000 pF; no EST-0027); route 14, whose repair left no load or slew miss at sign-off (runs/closure_4.rst)
   * - P27
     - moderate
     - The electrical repair leaves the nets that an SRAM drives alone. The capture registers of the weight macros' read data lie up to 210 um west of the pins, and after detailed routing nine ``A_DOUT`` pins of route 13 carried 57.9 to 82.4 fF, against the macro's 64 fF. One of them was still over the limit at sign-off.
     - The ECO stage buffers every SRAM output whose slow-corner load is over 90% of the smallest ``max_capacitance`` in the macro's slow Liberty, at the pin and ahead of the repair. The cause in the placement (registers far from the pins) is not addressed.
     - route 14: nine pins buffered, the repair's load misses went from 9 to 0, and sign-off's ``electrical`` passed on the SRAM pins (runs/closure_4.rst)
   * - P28
     - serious
     - With a wire model, the ECO stage's setup repair strings buffers into a path. On route 14 the worst path passed 36 ``sg13g2_buf_1`` rebuffer cells in series, and setup went from -0.738 ns before the stage to -1.057 ns. Buffer removal on the routed database stops the stage (``GRT-0703``), because merging two nets' global routes fails on routes that were read back from the database.
     - The ECO stage's setup repair only sizes cells up and swaps pins (``-sequence "sizeup,swap"``). Buffering for setup is left to the stages before routing.
     - route 15: -0.669 ns at sign-off against route 14's -1.057 ns, with no buffer in the stage's setup repair (runs/closure_4.rst)
   * - P29
     - serious
     - Repair buffers from the placement stage stand far off the line from their driver to their loads. On route 15 a probe counted 737 buffers and delay cells with a detour of over 100 um, and 9 of the 20 worst setup paths ran through one of 340 to 850 um: on the worst (-0.669 ns), ``place40767`` stood at y 1724 um, below the weight macros of lanes 1 and 2, between a ``nand2b_2`` at y 2098 um and its flop at y 2060 um, so the gate drove 215 fF through 0.88 ns. The buffers stood there already in route 13's placement database. Cause, traced on route 18's placement: they come from the global placement stage, not the placement stage. Its first pass is timing driven and keeps the repair buffers that it adds (9,160 and then 144, ``keep resizer changes at: 1``), and the band assignment after it moves only the cells of each unit, so a buffer whose name puts it in no unit (at the top level or straight under ``u_lane_array``) stays where the unit stood before its squeeze. The combiner stood from y 266 to 2,636 um and was squeezed into 11 to 963 um, and its ``place43139`` and ``place43103`` stayed at y 2,056 to 2,060 um above the lane 2 and 3 weight macros, with driver and loads near y 750 to 900 um. Of the 14,056 buffers and delay cells at the end of a replay of the placement stage, 4,353 belong to no unit, and 161 of the 188 with a detour over 300 um are among them. Legalization moved none of them: the detours were the same in databases written before each legalization.
     - The second ECO round (flow/eco2.tcl) moves each buffer whose detour is over 100 um and whose output has under 0.1 ns of setup slack to a third of the way from its driver to the median of its loads, and legalizes it with every other cell locked. Weak gates of one size (``o21ai_1``, ``xnor2_1``) with over 0.5 ns of transition on failing paths get a ``sg13g2_buf_8`` at their output. The cause is not yet fixed, since a change to the global placement stage rebuilds every stage after it: the band assignment can take each buffer of no unit along with the unit of its loads, or the first pass can leave its buffers virtual (``-keep_resize_below_overflow 0``, not tried). Closure pass 8 tried four changes to the global placement stage from one input (runs/closure_8.rst): undoing the buffers left the placement stage at -2.742 ns against route 18's -0.354 ns; moving every cell of no unit to its unit neighbours pulled the repeaters of nets between units to the nets' ends (-0.720 ns); moving only groups of such cells, joined through buffers, inverters and delay cells, whose unit neighbours all belong to one unit (730 of 1,855 cells) gave -0.349 ns at placement and -0.823 ns (TNS -67.3) at global route against -0.940 ns (TNS -123.6), with detours over 300 um down from 183 to 55. That last change is in the global placement stage since closure pass 11: on the RTL that mends P35 to P39, 64 of the 644 nets across the lane 1 and lane 2 weight macros were such detours and global route overflowed there (836), and with the change none were and global route had no overflow (runs/closure_11.rst).
     - route 16 (runs/closure_5.rst); route 21 (runs/closure_11.rst)
   * - P30
     - serious
     - The ECO stage's open net step routes nets again after its hold repair, and nothing times the result: on routes 13 to 15 it routed ``clock_trunk_0_net`` and ``clock_trunk_4_net`` again, and route 15 came out of the stage at -0.067 ns of hold at the fast corner (60 endpoints) after the stage's hold repair had left none.
     - The second ECO round reads the SPEF that its own open net check extracted from the finished routing, times hold in both modes at every corner, and repairs, routes, repairs antennas and checks open nets again while hold is missed, in two rounds at most.
     - route 16 (runs/closure_5.rst)
   * - P31
     - serious
     - Nothing sizes the cells again once the last repairs are routed. On route 16 the worst setup path (-0.129 ns) ran through a ``sg13g2_buf_1`` that the second ECO round's electrical repair put in on placement estimates, and that drove 125 fF once routed.
     - The third ECO round (flow/eco3.tcl) times the second round's database on its own extraction, sizes cells up and swaps pins for setup with a 0.1 ns margin, repairs hold in both modes, routes, repairs antennas and checks open nets, and then times the result on its extraction again, in up to three rounds.
     - route 17 (runs/closure_6.rst)
   * - P32
     - moderate
     - A hold cell at the load end of a long wire breaks the Metal2 antenna ratio at its input. On route 16 ``hold54064`` (``dlygate4sd3_1``) on ``res_h_init[0]`` stood 170 um from its driving flop at the far end of one Metal2 run (ratio 332 against 200). Three rounds of diodes did not help, because the router joined the diodes, placed 30 to 38 um from the cell, to the net above Metal2.
     - The third ECO round moves a buffer or delay cell whose input still breaks a ratio next to the output of its driver, so the long wire hangs on its output, where the gate ratio does not apply. Why the hold repair puts its cells at the load end was not traced.
     - route 17 (runs/closure_6.rst)
   * - P33
     - serious
     - The ECO rounds hold the clock trunk wires as FIXED (P22), and the detailed router spaces the nets it routes from a FIXED wire as if it had the layer's default width, not its non-default rule's (``clock_trunk``, 0.40 um on Metal2 to Metal5). On route 19 the second and third rounds routed two nets 0.12 um from ``clock_trunk_4_net``'s wide Metal3 run and as close to its Metal5 via, the router counted no violation, and sign-off's ``routing`` and ``drc`` failed on five misses (M3.b, M3.e, M5.b).
     - A fourth ECO round (flow/eco4.tcl) makes the trunk wires ROUTED again and runs the detailed router on the routing as it stands, which reads them with their rule and repairs what it finds, followed by the antenna rounds and the open net step; the stage stops if the router leaves a violation.
     - route 19 (runs/closure_9.rst): the router found 46 misses of the rule's spacing and repaired them; it left five trunk nets open, which the open net step routed again
   * - P34
     - moderate
     - The finish stage judged placement, supply, routing, antennas, the GDS and the picture, but not timing. On route 19 it printed ``finish: passed`` on the fourth ECO round's database with hold at -0.018 ns at the fast corner (``u_channel_est/_30122_/D``), so only sign-off's ``slack`` would have found the miss.
     - The finish stage (flow/finish.tcl) times setup and hold at the slow and the fast corner in ``func`` and in ``shift`` on its own extraction, and fails on any negative worst slack. It also fails on a pin over its Liberty slew or load limit (P40). ``make finish-case`` runs it on the route stage's database, on which it must fail with a setup, a hold and a slew line.
     - route 19 (runs/closure_10.rst): the stage failed on the fourth round's database in both modes (hold -0.018 ns at the fast corner) and passed on the fifth's
   * - P35
     - serious
     - One write event can end windows n and n + 1 of one user, since a spread of exactly 31 half-chips is legal (fingers at delays 232 and 201 on one antenna end windows n and n + 1 at chip 131 + 16n). The control unit gave the combiner one member number a user, the lowest finger's, so the finger that ended n + 1 was owed in symbol n, whose result never came. User 0 of that case lost every symbol to accumulator reuse and user 1 its first, with no gap flag.
     - The control unit sorts an event's window ends into n and n + 1 in the next cycle and sends a member strobe for each (``member``, ``member_next``), and ``user_last`` takes the later number. The combiner finds or opens an accumulator for each of the two numbers. A code write or a table application of the user waits the sorting cycle.
     - bench ``same_chip`` (users 0, 1 and 5 with fingers 31 half-chips apart, 24 symbols), which fails without the fix
   * - P36
     - serious
     - A finger result compared with an accumulator's old number in the cycle in which the accumulator was given to a new symbol, and its add, a cycle later, went into the new symbol's sum. With a crowded lane above the nominal rate, user 1's symbol 0 read (0,1) with the gap flag instead of (0,0).
     - The registered match is masked with that cycle's allocation, so such a result is discarded.
     - bench ``backpressure`` (36 rounds of a crowded lane, one of which lands the result in the reallocation cycle), which fails without the fix
   * - P37
     - serious
     - A code change completed when any finger of the user ended window ``n_new`` + 2, on the reasoning that every window below ``n_new`` had then been issued. Above the nominal rate a window can wait up to 432 cycles in a crowded lane, longer than two window periods at 10 cycles a chip, so a waiting window below ``n_new`` was later built with the new code and cleared the finger's restart mark.
     - A change completes only once no window of the user below ``n_new`` is pending, and until then each job takes the code and restart of its own number.
     - bench ``code_change`` (finger 8 waiting behind ten lane-0 windows, finger 9 alone in lane 1), which fails without the fix
   * - P38
     - serious
     - A core reset cleared the core's done flag, but the return synchronizer and the acknowledge flop saw only the register port reset. A done flag already in the synchronizer raised ``reg_ack`` with ``rst_n`` low, a write acknowledged so read back its reset value after the reset, and with ``rst_n`` falling between the two synchronizer flops ``reg_ack`` was high for one cycle and fell with ``reg_req`` still high.
     - The core reset also clears the return synchronizer, through a reset synchronizer of its own on ``cfg_clk``. An acknowledge stays high until ``reg_req`` falls, and the request to the core drops once it is acknowledged. A request not acknowledged when ``rst_n`` falls is performed after the reset, and one acknowledged is not performed again.
     - bench ``core_reset`` (reads and writes with ``rst_n`` falling 25 and 50 ns into the access, and accesses held across a core reset, with ``reg_ack`` edges checked as they happen), which fails without the fix. A core reset inside the setup window of the acknowledge edge can still leave ``reg_ack`` and ``reg_rdata`` with different decisions, which no test covers.
   * - P39
     - moderate
     - The payload flops loaded while ``!request && !ack_seen && !busy_seen``, a combination of two flops that the register port reset drives in opposite directions. If ``request`` fell before ``busy_seen`` rose, the enable pulsed, and a ``cfg_clk`` edge inside the pulse could load a payload that the master was changing while the core's synchronized request could still perform the access.
     - The load enable is a flop of its own (``idle``) that the port reset clears.
     - ``make cdc-reset-test``, a testbench of the crossing alone that forces one flop to see the reset late, in either order; its kept case with the old enable must fail (``make cdc-reset-cases``)
   * - P40
     - moderate
     - The electrical repair of the ECO rounds (``repair_design``) left a pin over its Liberty limit on the extracted routing, and no stage before sign-off looked for one. The first round's report before its repair lists the pin, and a probe that repeated that repair on the route stage's database, with the extracted parasitics on the net, left the pin at 0.670 ns and its driver unchanged while it resized 128 cells and added 104 buffers elsewhere; why the repair passes over it was not traced. Route 21's first sign-off failed ``electrical`` on ``u_sample_store/u_bank2/u_macro/A_ADDR[4]``: 0.671 ns of slew against the SRAM's 0.595 ns. Its driver, a ``sg13g2_buf_2`` north of the macro, reaches the pin on the macro's south edge by a 757 um wire round the macro's east end (0.155 pF).
     - The fifth ECO round reads the pins over their slew and load limits from the timing report on its extraction, sizes each one's driver up within its family until the net has no miss and the slew is at most 90% of its limit, routes the changed nets, and stops if a miss is left after its rounds (flow/electrical.tcl). The finish stage fails on any such pin.
     - route 21 (runs/closure_11.rst): the fifth round found the one miss on the fourth round's database and sized the driver to ``sg13g2_buf_4``; ``make finish-case`` fails on the route stage's database with the same pin and a macro output over its load limit
   * - P41
     - serious
     - The ECO rounds hold every net with a non-default rule as FIXED, and the detailed router does not route again, in a session, a net that it has read there as FIXED (P22). A net with the rule that the fifth round's open net step lists therefore stays open through the step's two rounds, and the stage stops. On two other machines, ``make signoff`` at commit eb45a5a stopped so in the fifth round's first round, with ``net52919`` (a clock net with the ``clock_trunk`` rule) open after two rounds of routing it again. On this machine the same commit, built from an empty folder, listed no open net there. Why the machines differ was not traced; the global placement, route and fifth round stages run here at other thread counts built the same databases (runs/closure_12.rst).
     - When the only nets left open are nets with the rule, the fifth round writes its database and runs itself again in a new session (flow/eco5.tcl). That session takes those nets' wires away before its first detailed routing, routes them, repairs antennas and checks open nets, and goes on with the round's timing and the rounds left. Any other open net, or the same nets open again in the new session, stops the stage.
     - ``make eco5-case``, two cases on route 21's fourth round (runs/closure_12.rst). ``eco5-case-round`` runs the round from its start and takes ``net52919``'s wire away right after its first detailed routing (tests/cases/eco5/open_in_round.tcl): the open net step left the net open after its two rounds, as on the other machines, and the round went into the new session, which routed the net, found no open net and wrote the round's database; with commit eb45a5a's script the same case stopped there, as those machines did. The first three ECO rounds hold the nets with the rule FIXED too and have the same open net step without the new session; on route 21 here their steps listed no open net, and no case makes one of them leave a trunk net open. ``eco5-case-resume`` runs the new session alone on the database that the first session leaves (tests/cases/eco5/resume_open.tcl); it routed the net and wrote the database. Neither is in CI, which does not route. The fix was not run on the machines where the stage stopped.
