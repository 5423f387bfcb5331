source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint grt
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $out/reports
file mkdir $reports

# ROUTING LAYERS
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# DETAILED ROUTE
# The search-and-repair iterations are bounded, so that a congested layout
# ends with its violations listed rather than running for a day.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)

# ANTENNAS
# Repaired here, in rounds of diodes with every other cell locked, each
# followed by detailed routing. The ECO stages hold the clock trunk wires
# as FIXED, and the detailed router keeps a net that it has read as FIXED
# fixed for the rest of its session: a held trunk net that their antenna
# repair gave a diode lost its wire and was not routed again (design review
# P22, runs/closure_8.rst). Here, before any hold, the trunk nets get their
# diodes and are routed with them.
check_antennas -report_file $reports/route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
puts "antennas after routing: $antenna_nets nets"
for {set round 1} {$round <= $::env(ANTENNA_ITERATIONS) && $antenna_nets > 0} {incr round} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)
  check_antennas -report_file $reports/route_antenna_$round.rpt
  set antenna_nets [ant::antenna_violation_count]
  puts "antennas after repair round $round: $antenna_nets nets"
}

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "detailed route: $violations violations"

write_db $out/route.odb

set handle [open $reports/route_summary.rpt w]
puts $handle "droute_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
