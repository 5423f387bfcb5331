source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

# THIRD ECO ROUND: TIMING ON THE FINISHED ROUTING
# Takes the second round's database (flow/eco2.tcl) on its own extracted
# parasitics, and mends what that round leaves (runs/closure_6.rst, design
# review P31, P32):
# - Setup. Route 16 ended at -0.129 ns on 14 endpoints. Its worst path runs
#   through a sg13g2_buf_1 that the second round's electrical repair put in
#   on placement estimates and that drives 125 fF once routed; that round
#   never sizes again after routing. A probe on route 16's database with its
#   extracted SPEF sized 15 cells up and swapped 17 pin pairs, which took
#   setup to +0.051 ns with hold unchanged (not routed). Here the same
#   sizing and pin swaps run on the SPEF, then hold repair, routing,
#   antennas and the open net check, and the result is timed again on its
#   own extraction, in up to three rounds.
# - Antennas. On route 16 one net, res_h_init[0], broke the Metal2 ratio
#   (332 against 200) at the input of a hold cell (hold54064, a
#   dlygate4sd3_1) that stood 170 um from its driving flop at the far end
#   of one Metal2 run; three rounds of diodes did not mend it, because the
#   router joined the diodes, 30 to 38 um from the cell, to the net above
#   Metal2. A buffer or delay cell at an input that still breaks the ratio
#   is moved next to its driver, so that the long wire is driven by its
#   output, where the ratio does not apply.

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint eco2
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# HELD CLOCK TRUNKS
# The routers leave the wide clock trunk wires as they are (flow/eco_lib.tcl,
# design review P22).
eco_hold_trunks FIXED

# The setup margin that the sizing aims at: legalization and routing of the
# resized cells move the result by some tens of picoseconds.
set setup_margin 0.1

# ANTENNA PINS
# The input pins that an antenna report marks as over a ratio, as
# {net instance pin} triples. An unparsed line stops the stage.
proc eco3_antenna_pins {file} {
  set handle [open $file]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)$} $line -> inst mterm master]} {
      set pin [list $net $inst $mterm]
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "antenna report $file: a violation with no pin before it"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    } elseif {[regexp {^\s*(Layer:|Partial|Required|Cumulative|$)} $line]} {
    } elseif {[regexp {^\s+(Gate|Diode|Other)} $line]} {
    } else {
      error "antenna report $file: unparsed line '$line'"
    }
  }
  close $handle
  return $pins
}

# A buffer or delay cell named in pins goes next to the output of its
# input's driver. Returns the names of the cells moved.
proc eco3_move_to_driver {pins} {
  set moved {}
  foreach entry $pins {
    lassign $entry net_name name mterm
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "antenna report names $name, which this database lacks"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master] || $mterm ne "A"} {
      puts "eco3: antenna pin $name/$mterm ($master) is not at a buffer or delay cell's input; left"
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "eco3: antenna pin $name/$mterm has no cell driving it; left"
      continue
    }
    lassign [eco_iterm_xy $driver] x y
    lassign [$inst getLocation] old_x old_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    lappend moved $name
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "eco3: %s (%s) moved next to its driver %s/%s, %.1f um" $name $master \
      [[$driver getInst] getName] [[$driver getMTerm] getName] \
      [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $units}]]
  }
  return $moved
}

# Setup slack at the slow corner in both modes.
proc eco3_worst_setup {} {
  set worst 1e9
  foreach sdc [list $::env(SHIFT_SDC) $::env(FLOW_SDC)] {
    flow_constraints $sdc
    set worst [expr {min($worst, [worst_slack -corner slow -max])}]
  }
  return $worst
}

# The repairs of one round, in func and then shift for hold.
proc eco3_repair {setup_margin} {
  flow_constraints $::env(FLOW_SDC)
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -max_iterations 100
  repair_timing -hold -hold_margin 0.05
  flow_constraints $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin 0.05
  flow_constraints $::env(FLOW_SDC)
}

# EXTRACTED TIMING
# The second round's database is extracted in a session of its own. The
# fillers come out before the estimate: removing them afterwards leaves the
# estimator with marked nets, and the next repair stops (EST-0104).
if {[catch {exec env EXTRACT_STAGE=eco2 openroad -exit -no_init [file dirname [info script]]/extract.tcl \
      > $out/extract_eco2.log 2>@1} message]} {
  error "extraction of eco2.odb failed, see $out/extract_eco2.log"
}
remove_fillers
check_antennas -report_file $reports/eco3_antenna_start.rpt
set antenna_pins [eco3_antenna_pins $reports/eco3_antenna_start.rpt]
puts "eco3: [llength $antenna_pins] pins over an antenna ratio at the start: $antenna_pins"

global_route -start_incremental
set before [eco_net_pins]
set old_masters [eco_masters]
set moved [eco3_move_to_driver $antenna_pins]
puts "eco3: [eco_legalize $old_masters $moved] cells legalized after the antenna moves"

estimate_parasitics -placement
timing_read_parasitics $out/parasitics_eco2
timing_constraints $::env(FLOW_SDC)
eco_summary "eco3 start"
set start_slacks [eco_slacks]

set changed 0
set reopened 0
set stages {}
set worst_setup [eco3_worst_setup]
set worst_hold [eco_worst_hold]
for {set round 1} {1} {incr round} {
  if {$round > 1} {
    # Each later round starts from the extraction of the routing that the
    # round before left.
    global_route -start_incremental
    set before [eco_net_pins]
    set old_masters [eco_masters]
  }
  eco3_repair $setup_margin
  eco_summary "eco3 round $round, after repair"
  puts "eco3: [eco_legalize $old_masters $moved] new, resized or moved cells legalized"
  set moved {}
  set tag eco3_r$round
  lappend stages $tag
  incr changed [eco_route $before $tag]
  set antenna_nets [eco_antennas $::env(ANTENNA_ITERATIONS) $tag]
  incr reopened [eco_opens eco3_routed $tag]

  # The open net check has just extracted the database as it stands.
  estimate_parasitics -placement
  timing_read_parasitics $out/parasitics_eco3_routed
  set worst_setup [eco3_worst_setup]
  set worst_hold [eco_worst_hold]
  flow_constraints $::env(FLOW_SDC)
  eco_summary "eco3 round $round, routed"
  puts [format "eco3: round %d routed: worst setup %.3f ns, worst hold %.3f ns over both modes" \
    $round $worst_setup $worst_hold]
  if {($worst_setup >= 0.0 && $worst_hold >= 0.0) || $round >= 3} break
}
file delete $out/eco3_routed.odb

set violations 0
foreach tag $stages {
  set violations [eco_drc_count $tag]
}
puts "detailed route: $violations violations"

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/eco3.odb

# REPORTS
# Timing of the result is reported by the finish stage, after its own
# extraction.
set handle [open $reports/eco3_summary.rpt w]
puts $handle "eco3_start_slacks $start_slacks"
puts $handle "eco3_rounds [llength $stages]"
puts $handle "eco3_nets $changed"
puts $handle "eco3_reopened $reopened"
puts $handle "eco3_worst_setup $worst_setup"
puts $handle "eco3_worst_hold $worst_hold"
puts $handle "droute_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
