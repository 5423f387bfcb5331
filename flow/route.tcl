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
# Counted here and repaired in the ECO stage, whose routing takes up the
# nets with new diodes together with the repaired ones.
check_antennas -report_file $reports/route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
puts "antennas after routing: $antenna_nets nets"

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
