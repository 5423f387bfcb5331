Closure pass 8
==============

This pass began on a new machine with an empty build folder, so every stage was built again from synthesis. It takes up the two causes that closure pass 7 traced: the detour buffers of the global placement stage (design review P29) and the clock trunk nets that the ECO rounds route again (P22). Each build ran in a folder of its own under /var/cache, at the flow's own thread counts (4 for placement, tree and global route, 12 for the routing stages). Setup figures are at the slow corner and hold at the fast corner unless a corner is named.

Route 18 built again
--------------------

The flow of commit 46b7a97 (route 18) was built from synthesis in its own folder (build b0). Its figures equal route 18's where route 18 recorded them: global route ``routed again: setup slow -0.940 ns (tns -123.6), hold slow 0.083, typ 0.103, fast 0.031 ns``, overflow 0, and ``routed: setup slow -1.257 ns (tns -59.1)`` at the start of the first ECO round. On this machine the stages took minutes, not hours: global placement 8, placement 15, tree and global route about 20, detailed routing 17 and the first ECO round 28.

The global placement's cells of no unit (design review P29)
-----------------------------------------------------------

Four changes to flow/gplace.tcl were tried, each from the same global placement input and judged at the placement stage and, for the last two, at the global route stage. The detour of a buffer or delay cell is the Manhattan length from its driver through its input to the median of its loads, less the length from the driver straight to that median (``eco_buffer_detour`` of flow/eco_lib.tcl), counted by a probe on each placement database.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - placement setup (TNS)
     - global route setup (TNS), hold
     - detours over 100 um (sum)
     - over 300 um
   * - b0
     - none (route 18)
     - -0.354 ns (-17.2)
     - -0.940 ns (-123.6), +0.031 ns
     - 574 (166,017 um)
     - 183
   * - b1
     - ``-keep_resize_below_overflow 0``: the timing-driven pass undoes its buffers
     - -2.742 ns (-379.5)
     - not run
     - not counted
     - not counted
   * - b2
     - every cell of no unit to the median place of the unit cells it shares a net of at most 16 pins with
     - -0.720 ns (-25.3)
     - not run
     - 442 (88,038 um)
     - 53
   * - b3
     - the same for groups of such cells joined by their nets, only where all the group's unit neighbours belong to one unit
     - -0.420 ns (-14.3)
     - -0.910 ns (-94.7), +0.046 ns
     - 478 (113,082 um)
     - 90
   * - b4
     - the same, groups joined only between buffers, inverters and delay cells
     - -0.349 ns (-10.0)
     - -0.823 ns (-67.3), +0.037 ns
     - 470 (90,856 um)
     - 55

What each showed:

- b1. With the buffers undone (``Timing-driven delta area: 0.00``), the placement stage's electrical repair had to build the fanout trees itself (10,028 buffers in 2,441 nets) on a placement that had not made room for them, and the control unit's worst path (``u_control/_50285_`` to ``_50252_``) ran back and forth across the north band, from x 150 to 990 um and y 3,060 to 3,970 um. The clock tree stage then read -2.376 ns. Rejected at placement.
- b2. 1,855 cells have no unit by name (most of the timing-driven pass's 9,304 buffers take a unit's name); 1,850 were moved in 3 passes. Detours fell by half, but the worst path, from ``u_control/_50827_`` to ``u_channel_est/_30630_``, went through ``place50043`` (``sg13g2_buf_16``) driving 0.600 pF and 1.454 ns of wire to ``place50042``: the two repeaters of a net between the north and back bands had each been pulled to its own end. Rejected at placement.
- b3. Groups joined by any net of at most 16 pins grew large (1,503 of the 1,855 cells in groups between units), so few were moved (352).
- b4. With groups joined only through repeaters, 730 cells moved with their unit and 1,125 stayed. Placement, tree stage (-0.390 ns, TNS -11.9, against -0.883 ns, TNS -11.0) and global route are better than route 18's, with no overflow, and the detours over 300 um fall from 183 to 55.

b4 is the candidate. Its detailed routing (12 threads, 0 violations, 200 antenna nets before the ECO rounds, as route 18's 198) was timed by a clock report probe on a copy of its database, with the kit's extraction::

    clock report: route at the slow corner, extracted parasitics
    clock report: worst setup slack -1.227 ns, u_control/_50282_/Q -> u_control/_50255_/D
    clk      sinks 11679 (12 SRAM pins)  insertion 2.626 ns  skew 0.405 ns  earliest 2.221 ns
    ports    sinks    37  spread 0.017 ns  from 2.520 to 2.537 ns
    clock_report: passed

Route 18 read -1.257 ns, 2.561 ns and 0.341 ns on its detailed routing, so b4's gain at global route did not carry through detailed routing in the worst path; its total negative slack after routing was not read. Its ECO rounds were started and stopped, to leave the machine to b0's. b4 is not the flow that ``make`` builds. Its change to flow/gplace.tcl, as run (against commit 46b7a97)::

    70a71,178
    > # CELLS OF NO UNIT
    > # The timing-driven pass keeps the repair buffers it adds (9,160 and 144 on
    > # route 18); most take a unit's name, but 1,855 cells, those buffers among
    > # them and the top level's own cells, belong to no unit by name. Left where
    > # they stood while their units were squeezed, buffers whose driver and
    > # loads lie in one unit came to lie up to 850 um off the line between them
    > # (design review P29). Undoing the buffers instead
    > # (-keep_resize_below_overflow 0) left the placement stage at -2.742 ns
    > # against -0.354 ns, and moving every such cell to its unit neighbours
    > # pulled the repeaters of nets between units to the nets' ends, -0.720 ns
    > # (runs/closure_8.rst). So the cells of no unit are joined into groups by
    > # their nets of at most 16 pins, and a group whose unit neighbours all
    > # belong to one unit goes with that unit: each cell to the median place of
    > # its neighbours of that unit, or of those already moved, pass by pass, and
    > # into that unit's band. A group between units keeps its place and joins
    > # the band nearest to it, as before.
    > proc small_nets {inst} {
    >   set nets {}
    >   foreach iterm [$inst getITerms] {
    >     set net [$iterm getNet]
    >     if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    >     lappend nets $net
    >   }
    >   return $nets
    > }
    > proc repeater {inst} {
    >   regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
    > }
    > set unit_of {}
    > dict for {unit insts} $members {
    >   foreach inst $insts {
    >     dict set unit_of [$inst getName] $unit
    >   }
    > }
    > set loose {}
    > foreach inst [$block getInsts] {
    >   if {[[$inst getMaster] isBlock] || [dict exists $unit_of [$inst getName]]} continue
    >   dict set loose [$inst getName] $inst
    > }
    > set seen {}
    > set group_count 0
    > set shared 0
    > set moved 0
    > dict for {name inst} $loose {
    >   if {[dict exists $seen $name]} continue
    >   set group [list $inst]
    >   set units {}
    >   dict set seen $name 1
    >   for {set index 0} {$index < [llength $group]} {incr index} {
    >     foreach net [small_nets [lindex $group $index]] {
    >       foreach pin [$net getITerms] {
    >         set other [$pin getInst]
    >         set other_name [$other getName]
    >         if {[dict exists $unit_of $other_name]} {
    >           dict set units [dict get $unit_of $other_name] 1
    >         } elseif {[dict exists $loose $other_name] && ![dict exists $seen $other_name]
    >                   && [repeater [lindex $group $index]] && [repeater $other]} {
    >           dict set seen $other_name 1
    >           lappend group $other
    >         }
    >       }
    >     }
    >   }
    >   incr group_count
    >   if {[dict size $units] != 1} {
    >     incr shared [llength $group]
    >     continue
    >   }
    >   set unit [lindex [dict keys $units] 0]
    >   set placed {}
    >   while {[llength $group]} {
    >     set left {}
    >     set found {}
    >     foreach cell $group {
    >       set xs {}
    >       set ys {}
    >       foreach net [small_nets $cell] {
    >         foreach pin [$net getITerms] {
    >           set other [$pin getInst]
    >           set other_name [$other getName]
    >           if {$other_name eq [$cell getName]} continue
    >           if {[dict exists $unit_of $other_name] || [dict exists $placed $other_name]} {
    >             lassign [$other getLocation] x y
    >             lappend xs $x
    >             lappend ys $y
    >           }
    >         }
    >       }
    >       if {[llength $xs]} {
    >         set middle [expr {[llength $xs] / 2}]
    >         lappend found [list $cell [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
    >       } else {
    >         lappend left $cell
    >       }
    >     }
    >     if {![llength $found]} break
    >     foreach entry $found {
    >       lassign $entry cell x y
    >       $cell setLocation $x $y
    >       dict set placed [$cell getName] 1
    >       dict lappend members $unit $cell
    >       incr moved
    >     }
    >     set group $left
    >   }
    > }
    > puts "cells of no unit: [dict size $loose] in $group_count groups; $moved moved with their unit, $shared in groups between units left in place"
    > 

Held clock trunk wires (design review P22)
------------------------------------------

The detailed router takes a net whose wire is of type FIXED as it stands and routes round it (its reader sets the net fixed when the wire's first path is FIXED). For these trials the ECO stages held every net with a non-default rule (the 9 ``clock_trunk`` nets) that way at their start, and the finish stage made them ROUTED again, so that the hand-off views would carry them as every other net (``eco_hold_trunks``, now in flow/wire_type.tcl). The wire is encoded again path by path with the new type; the new opcode stream must equal the old one except in the type bits of its path opcodes, or the stage stops. A probe on b0's routed database encoded the 9 trunk nets as FIXED and back, with the check passing on each (94 to 613 opcodes). ``make wire-type-check`` runs the step on a wire that the check builds (runs, vias, a branch from a junction and one with an extension), and tests/cases/flow/wiretype_property.tcl, a wire whose segment carries a property, makes it fail::

    ok   tests/cases/flow/wiretype_property.tcl: FAIL wire type: wire_type_property: its wire encoded again as FIXED differs from the old one beyond the type

First trial. The first ECO round on b0 with the wires held reported no open net, and a clock report on its database (scripts/clock_report.tcl, run by a probe in a folder of its own) read 2.464 ns of insertion and passed. Both were wrong: ``clock_trunk_1_net`` and ``clock_trunk_3_net`` had no wire at all. The antenna rounds had given them diodes; the antenna repair takes the wires of the nets it gives diodes, and the router did not route them again while they were held. The open net check lists only drivers with part of their net extracted, so a net with no wire passes it, and the clock report timed the two nets with no wire delay. The second round found the two nets without a wire when it held the trunks (``without a wire: 2``) and stopped on an extraction that a probe had overwritten; it was not run again.

Second trial. The antenna rounds released the held nets for the repair and its routing (``eco_hold_trunks ROUTED``) and held them again after it. After the first antenna round all nine trunk nets had no wire (first ECO round on b0, build/flow/eco.log)::

    wires of type ROUTED: 9 nets with a non-default rule: net52530 net52531 net52532 clock_trunk_0_net clock_trunk_4_net clock_trunk_3_net clock_trunk_2_net net52529 clock_trunk_1_net; without a wire: 0
    wires of type FIXED: 0 nets with a non-default rule: ; without a wire: 9 net52530 net52531 net52532 clock_trunk_0_net clock_trunk_4_net clock_trunk_3_net clock_trunk_2_net net52529 clock_trunk_1_net
    antennas after repair round 1: 17 nets

So the antenna repair and the routing after it leave trunk nets without a wire whether they are held or not, held ones only where they got a diode. Why the router does not route them again was not traced. The trial was stopped.

Third trial. The wires stayed held through the antenna rounds, and the open net step also routed every signal net of two pins or more that had no wire (``eco_unwired_nets``) and held the trunks again after it. The step found the two nets, and routing them again did not give them a wire either (build/flow/eco.log)::

    antennas after repair round 3: 2 nets
    open nets after round 0: 2 clock_trunk_1_net clock_trunk_3_net
    wires of type FIXED: 7 nets with a non-default rule: net52530 net52531 net52532 clock_trunk_0_net clock_trunk_4_net clock_trunk_2_net net52529; without a wire: 2 clock_trunk_3_net clock_trunk_1_net
    open nets after round 1: 2 clock_trunk_1_net clock_trunk_3_net

The global router wrote its guides (938,618) and the detailed router ended without a message about either net. The trial was stopped before its third round, which would have stopped the stage.

What the trials have in common: a net that the detailed router has once read as FIXED in a session is not routed by it again in that session, even once its wire is gone, whether the wire was taken by the antenna repair (first and third trials) or encoded again as ROUTED (second trial, where all nine went). A probe showed that the re-encoding leaves the net's own flags as they were (``isWireAltered``, ``isWireOrdered``, ``isDisconnected`` all 0). Two further probes on a small design of the kit's flow (gcd, routed by OpenROAD-flow-scripts in a folder of its own, 2 threads) showed the rule itself. In one session, a net's wire held FIXED, a detailed routing, the wire destroyed between ``global_route -start_incremental`` and ``-end_incremental``, and a second detailed routing::

    RESULT FIXED: net_1 has a wire after its wire was destroyed and routed again: 0
    RESULT ROUTED: net_1 has a wire after its wire was destroyed and routed again: 1

and the same database, written with the wire destroyed and read in a new session, was routed there (``RESULT new session: net_1 has a wire: 1``). So the router keeps the fixed state of a net for the session. A hold that can work must give the trunk nets their diodes before the first detailed routing of the session that holds them, for example in the route stage, or route a trunk net that gets a diode in a session of its own.

Fourth trial (build b5, from b0's global route database). The route stage repaired antennas itself, in three rounds of diodes with every other cell locked, each followed by detailed routing, as the first ECO round does; the ECO stages held the trunk wires as in the third trial. The route stage's own lines (build/flow/route.log)::

    antennas after routing: 198 nets
    antennas after repair round 1: 12 nets
    antennas after repair round 2: 4 nets
    antennas after repair round 3: 3 nets
    detailed route: 0 violations

Every trunk net had its wire, and a clock report on a copy of the database read::

    clock report: route at the slow corner, extracted parasitics
    clock report: worst setup slack -1.184 ns, u_combiner/_20635_/Q -> u_combiner/_20688_/D
    clk      sinks 11679 (12 SRAM pins)  insertion 2.599 ns  skew 0.380 ns  earliest 2.219 ns
    ports    sinks    37  spread 0.016 ns  from 2.529 to 2.545 ns
    clock_report: passed

against 2.561 ns, 0.341 ns and -1.257 ns on route 18's detailed routing.

The first ECO round then held the nine trunk wires, repaired and routed, and its own antenna rounds and open net step left every trunk net with its wire (build/flow/eco.log)::

    wires of type FIXED: 9 nets with a non-default rule: net52530 net52531 net52532 clock_trunk_0 clock_trunk_4 clock_trunk_3 clock_trunk_2 net52529 clock_trunk_1; without a wire: 0
    routed: setup slow -1.184 ns (tns -58.3), hold slow 0.087, typ 0.079, fast 0.029 ns
    antennas after repair round 3: 1 nets
    open nets after round 0: 0
    detailed route: 0 violations

A clock report on a copy of its database::

    clock report: eco at the slow corner, extracted parasitics
    clock report: worst setup slack -0.571 ns, u_input_stage/_1260_/Q -> u_control/_50815_/D
    clk      sinks 11679 (12 SRAM pins)  insertion 2.592 ns  skew 0.373 ns  earliest 2.219 ns
    ports    sinks    37  spread 0.012 ns  from 2.547 to 2.559 ns
    clock_report: passed

Route 18 came out of its first ECO round at -0.560 ns, and its insertion had risen to 2.777 ns by the end of the ECO rounds; here the first round left the trunk as the route stage made it (2.599 to 2.592 ns). The second and third rounds and the finish stage were not run in this pass.

Taken. The route stage's antenna rounds and the held trunk wires of the ECO stages (with the open net step also routing nets without a wire) are the flow that ``make`` builds from this pass on: route 19, b0's placement, tree and global route, through the changed route stage. Route 19 has been run through its first ECO round only; the views, runs/signoff.csv and the README's figures remain route 18's.

The trials before the fourth stand as recorded above; their withdrawn state of the scripts was commit a0fcc4c.
