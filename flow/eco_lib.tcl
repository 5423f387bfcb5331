# ECO STEPS
# Procedures of the second ECO round (flow/eco2.tcl). The first round
# (flow/eco.tcl) holds the same legalization, routing, antenna and open net
# steps written out inline; they are kept there as they are, since its
# database is reused by content digest.
#
# Each procedure works on ::block and writes its reports to ::reports.
set ::eco_flow_dir [file dirname [file normalize [info script]]]

# Each net's pins, with their cells' masters and places, so that the nets
# an edit touched can be found again afterwards.
proc eco_net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc eco_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Worst setup slack at the slow corner and worst hold slack at each corner,
# in the mode whose constraints are loaded.
proc eco_slacks {} {
  return [list [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner slow -min] [worst_slack -corner typ -min] [worst_slack -corner fast -min]]
}

proc eco_summary {tag} {
  lassign [eco_slacks] setup tns slow typ fast
  puts [format "%s: setup slow %.3f ns (tns %.1f), hold slow %.3f, typ %.3f, fast %.3f ns" $tag $setup $tns $slow $typ $fast]
}

# The worst hold slack over the three corners in func and in shift.
proc eco_worst_hold {} {
  set worst 1e9
  foreach sdc [list $::env(SHIFT_SDC) $::env(FLOW_SDC)] {
    flow_constraints $sdc
    foreach corner {slow typ fast} {
      set worst [expr {min($worst, [worst_slack -corner $corner -min])}]
    }
  }
  return $worst
}

# HELD CLOCK TRUNKS
# The detailed router of an ECO round rips up and routes again nets whose
# pins it did not change, and the clock trunk nets, which the tree stage
# routes wide and spaced on Metal4 and Metal5 (non-default rule
# clock_trunk), came out of each round open, and routed again on route 18
# with two to three times the vias and runs on Metal2 and Metal3: the
# slow-corner insertion rose from 2.561 ns after routing to 2.777 ns
# (design review P22). The router takes a net whose wire is of type FIXED
# as it stands and routes round it, so each ECO stage holds every net with
# a non-default rule FIXED, and the finish stage makes them ROUTED again.
# The router keeps a net that it has read as FIXED fixed for the rest of the
# session, so a held net that loses its wire is not routed again in it: the
# antenna repair took the wires of held trunk nets that it gave diodes, and
# releasing the hold for the antenna rounds left all nine without a wire
# (runs/closure_8.rst). The route stage therefore gives the trunk nets their
# diodes before any hold. The open net step lists every net left without a
# wire too, and the stage stops if one stays so after two rounds.
#
# The wire is encoded again path by path with the new type, and the new
# opcode stream must equal the old one except in the type bits of its path
# opcodes (PATH, SHORT, JUNCTION and VWIRE), so that no shape can change.
proc eco_wire_raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

proc eco_set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no wire to hold"
  }
  set before [eco_wire_raw $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH { set item [list path [$decoder getLayer] {}] } \
      $odb::dbWireDecoder_JUNCTION { set item [list junction [$decoder getJunctionValue] {}] } \
      $odb::dbWireDecoder_SHORT { set item [list short [$decoder getJunctionValue] {} [$decoder getLayer]] } \
      $odb::dbWireDecoder_VWIRE { set item [list vwire [$decoder getJunctionValue] {} [$decoder getLayer]] } \
      $odb::dbWireDecoder_POINT { set item [list point $id {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { set item [list point $id {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { set item [list via $id [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA { set item [list techvia $id [$decoder getTechVia]] } \
      $odb::dbWireDecoder_RECT { set item [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                                   [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] } \
      $odb::dbWireDecoder_ITERM { set item [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { set item [list bterm [$decoder getBTerm]] } \
      $odb::dbWireDecoder_RULE { lset ops end 2 [$decoder getRule]; continue } \
      default { error "[$net getName]: wire opcode $op is not handled" }
    lappend ops $item
  }
  $decoder -delete
  # A branch from a junction starts with the junction's own point, which
  # the decoder returns as the branch's first point and the encoder writes
  # by itself; an extension there is the branch's (newPathExt).
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set rest [lassign [lindex $ops $index] kind a rule]
    set tail [expr {$rule eq "" ? {} : [list $rule]}]
    if {$kind in {junction short vwire}} {
      set next [lindex $ops [expr {$index + 1}]]
      if {[lindex $next 0] ne "point"} {
        error "[$net getName]: a branch does not start with a point"
      }
      incr index
      set ext [lindex $next 4]
      if {$ext ne ""} {
        if {$kind ne "junction"} {
          error "[$net getName]: a $kind branch with an extension is not handled"
        }
        $encoder newPathExt [dict get $ids $a] $ext $type {*}$tail
        dict set ids [lindex $next 1] [dict get $ids $a]
        continue
      }
      dict set ids [lindex $next 1] [dict get $ids $a]
    }
    switch -- $kind {
      path { $encoder newPath $a $type {*}$tail }
      junction { $encoder newPath [dict get $ids $a] $type {*}$tail }
      short { $encoder newPathShort [dict get $ids $a] [lindex $rest 0] $type {*}$tail }
      vwire { $encoder newPathVirtualWire [dict get $ids $a] [lindex $rest 0] $type {*}$tail }
      point { dict set ids $a [$encoder addPoint $rule {*}$rest] }
      via { dict set ids $a [$encoder addVia $rule] }
      techvia { dict set ids $a [$encoder addTechVia $rule] }
      rect { $encoder addRect $a $rule {*}$rest }
      iterm { $encoder addITerm $a }
      bterm { $encoder addBTerm $a }
    }
  }
  $encoder end
  $encoder -delete
  set bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  set expected {}
  foreach {opcode data} $before {
    if {($opcode & 0x1F) in {0 1 2 13}} {
      set opcode [expr {($opcode & 0x1F) | $bits}]
    }
    lappend expected $opcode $data
  }
  if {[eco_wire_raw [$net getWire]] ne $expected} {
    error "[$net getName]: its wire encoded again as $type differs from the old one beyond the type"
  }
}

# Sets every routed net with a non-default rule to the given wire type and
# returns their names. A net with the rule and no wire is named too; the
# open net step routes it.
proc eco_hold_trunks {type} {
  set names {}
  set unwired {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
      continue
    }
    eco_set_wire_type $net $type
    lappend names [$net getName]
  }
  puts "wires of type $type: [llength $names] nets with a non-default rule: $names; without a wire: [llength $unwired] $unwired"
  return $names
}

# Signal nets of two pins or more that have no wire at all. The extraction
# of the open net check does not list them, since their drivers have no
# parasitics at all: on a trial of the held trunk wires, the antenna repair
# took the wires of clock_trunk_1_net and clock_trunk_3_net, which got
# diodes, the router did not route the held nets again, and the stage ended
# with both unrouted and no open net listed (runs/closure_8.rst).
proc eco_unwired_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# LEGALIZATION
# Only new and resized cells, and the cells named in free, may move; every
# other cell is locked while the legalizer runs.
proc eco_legalize {old_masters free} {
  set unlocked {}
  foreach name $free {
    dict set unlocked $name 1
  }
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
        && ![dict exists $unlocked $name]} {
      $inst setPlacementStatus LOCKED
    } else {
      incr moved
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$failed} {
    error "legalization of $moved cells failed: $message"
  }
  return $moved
}

# ROUTING OF THE CHANGED NETS
# A net whose pins changed, moved or were resized since before was taken
# loses its wires, and the routers take it up again; every other wire stays
# as it is. The incremental global route must have been started before the
# edits.
proc eco_route {before tag} {
  set after [eco_net_pins]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "$tag: $changed nets to route again"
  global_route -end_incremental -congestion_report_file $::reports/${tag}_congestion.rpt -allow_congestion \
    -congestion_iterations $::env(GROUTE_ITERATIONS)
  detailed_route -output_drc $::reports/${tag}_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)
  return $changed
}

# ANTENNAS
# Rounds of diodes on the routed layout with every other cell locked, each
# followed by detailed routing of the nets that got one.
proc eco_antennas {rounds tag} {
  check_antennas -report_file $::reports/${tag}_antenna_0.rpt
  set nets [ant::antenna_violation_count]
  puts "$tag: antennas after routing: $nets nets"
  for {set round 1} {$round <= $rounds && $nets > 0} {incr round} {
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
      }
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    detailed_route -output_drc $::reports/${tag}_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)
    check_antennas -report_file $::reports/${tag}_antenna_$round.rpt
    set nets [ant::antenna_violation_count]
    puts "$tag: antennas after repair round $round: $nets nets"
  }
  return $nets
}

# OPEN NETS
# The router can leave open a net whose pins it did not change (design
# review P22). An extraction in a session of its own (flow/opens.tcl) lists
# the drivers whose wires reach only part of their pins; those nets lose
# their wires and are routed again, in two rounds at most, and the stage
# stops if any is still open. The routed database is written as
# $stage.odb, and the extraction leaves its SPEF in parasitics_$stage, which
# is then that of the database as it stands. Returns the number of nets
# routed again.
proc eco_opens {stage tag} {
  set out $::env(FLOW_BUILD)
  set rerouted 0
  for {set round 1} {1} {incr round} {
    write_db $out/$stage.odb
    if {[catch {exec env EXTRACT_STAGE=$stage OPENS_FILE=$out/${stage}_opens.txt \
          openroad -exit -no_init $::eco_flow_dir/opens.tcl > $out/${stage}_opens_$round.log 2>@1} message]} {
      error "open net check failed, see $out/${stage}_opens_$round.log"
    }
    set handle [open $out/${stage}_opens.txt]
    set open_nets {}
    foreach line [split [read $handle] \n] {
      if {$line eq ""} continue
      lassign [split $line \t] name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "the open net check names $name/$pin, which this database lacks"
      }
      lappend open_nets [[$inst findITerm $pin] getNet]
    }
    close $handle
    set open_nets [lsort -unique [concat $open_nets [eco_unwired_nets]]]
    puts "$tag: open nets after round [expr {$round - 1}]: [llength $open_nets] [lmap net $open_nets {$net getName}]"
    if {![llength $open_nets]} break
    if {$round > 2} {
      error "[llength $open_nets] nets still open after two rounds of routing them again"
    }
    incr rerouted [llength $open_nets]
    global_route -start_incremental
    foreach net $open_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::reports/${tag}_congestion_opens.rpt -allow_congestion \
      -congestion_iterations $::env(GROUTE_ITERATIONS)
    detailed_route -output_drc $::reports/${tag}_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)
    check_antennas -report_file $::reports/${tag}_antenna_opens_$round.rpt
    eco_hold_trunks FIXED
  }
  return $rerouted
}

proc eco_drc_count {tag} {
  set file $::reports/${tag}_drc.rpt
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# BUFFER PLACES
# A pin's place, or its cell's centre if the pin has no shape.
proc eco_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc eco_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A buffer's detour in database units: the Manhattan length from its
# driver through its input to the median of its loads, less the length
# from the driver straight to that median. Empty for a buffer that a port
# drives or that drives a port.
proc eco_buffer_detour {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"
      || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
    return {}
  }
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [eco_iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set cx [eco_median $xs]
  set cy [eco_median $ys]
  lassign [eco_iterm_xy $driver] dx dy
  lassign [eco_iterm_xy [$inst findITerm A]] bx by
  set detour [expr {abs($dx - $bx) + abs($dy - $by) + abs($bx - $cx) + abs($by - $cy)
                    - abs($dx - $cx) - abs($dy - $cy)}]
  return [list $detour $dx $dy $cx $cy]
}

proc eco_sta_pin {inst mterm} {
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$mterm"]
  if {[llength $pin] != 1} {
    error "no single pin [$inst getName]/$mterm"
  }
  return $pin
}

# Buffers whose detour is over min_um and whose output's setup slack is
# under slack_ns go to the point a third of the way from their driver to
# the median of their loads, where they drive the long part of the wire.
# Clock nets and buffers at ports are left alone. Returns the names.
proc eco_relocate_buffers {min_um slack_ns} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved {}
  foreach inst [$::block getInsts] {
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    set found [eco_buffer_detour $inst]
    if {$found eq ""} continue
    lassign $found detour dx dy cx cy
    if {$detour < $min_um * $units} continue
    set slack [get_property [eco_sta_pin $inst X] slack_max]
    if {![string is double -strict $slack] || $slack >= $slack_ns} continue
    set master [$inst getMaster]
    set x [expr {round($dx + ($cx - $dx) / 3.0 - [$master getWidth] / 2.0)}]
    set y [expr {round($dy + ($cy - $dy) / 3.0 - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    lappend moved [$inst getName]
    puts [format "relocated %s (%s): detour %.1f um, slack %.3f ns" [$inst getName] [$master getName] \
      [expr {double($detour) / $units}] $slack]
  }
  return $moved
}

# After legalization: each relocated buffer's detour as it now stands.
proc eco_report_detours {names} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0.0
  foreach name $names {
    set found [eco_buffer_detour [$::block findInst $name]]
    set detour [expr {double([lindex $found 0]) / $units}]
    set total [expr {$total + $detour}]
    puts [format "legalized %s: detour %.1f um" $name $detour]
  }
  return $total
}

# DRIVE BUFFERS
# On each path with setup slack under slack_ns, a driver whose output
# transition at the slow corner is over slew_ns and that is neither a
# buffer nor an inverter gets a buffer at its output pin, which takes over
# all its loads. These are the weak complex gates (o21ai_1, xnor2_1 and
# the like, of which the kit has one size) that end on a long wire. A net
# that has a cell named in skip on it is left alone: the timing of a net
# whose buffer was moved is that of the old place until it is extracted
# again.
proc eco_drive_buffers {slack_ns slew_ns buffer skip} {
  set skipped {}
  foreach name $skip {
    dict set skipped $name 1
  }
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $slack_ns] {
    foreach pin [[$path_end path] pins] {
      # The pins run from the endpoint back; the startpoint's output ends
      # the data part.
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[get_property $pin direction] ne "output"} continue
      if {[regexp {/Q(_N)?$} [get_full_name $pin]] || [string match RM_* $master]} break
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $slew_ns} continue
      set db_net [[sta::sta_to_db_pin $pin] getNet]
      set touched 0
      foreach iterm [$db_net getITerms] {
        if {[dict exists $skipped [[$iterm getInst] getName]]} {
          set touched 1
        }
      }
      if {$touched} continue
      dict set nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {net found} $nets {
    lassign $found pin slew
    lassign [eco_iterm_xy [sta::sta_to_db_pin [get_pins $pin]]] x y
    insert_buffer -net [get_nets $net] -buffer_cell $buffer -buffer_name eco_drive -net_name eco_drive \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    puts [format "drive buffer at %s: %.3f ns of transition" $pin $slew]
    incr count
  }
  return $count
}
