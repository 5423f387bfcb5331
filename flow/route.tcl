source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint cts
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $out/reports
file mkdir $reports

# ROUTING LAYERS
# Signals and clocks stay on Metal2 to Metal5 as at the trial global route,
# and TopMetal1 carries the grid alone. The tracks are the floorplan's, on
# the cell grid, and come with the checkpoint.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# The rip-up rounds are bounded, because each round of 50 took over ten
# minutes on the congested trial and removed little.
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $::env(GROUTE_ITERATIONS)

# WEST CHANNEL
# Guides crossing the middle of each weight macro are counted against the
# tracks of the channel west of it, by vertical layer.
set core [$block getCoreArea]
set handle [open $reports/route_west_channel.rpt w]
puts $handle [format "%-44s %-7s %6s %6s %6s" macro layer used tracks share]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set cut [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [$core xMin]
  set east [$box xMin]
  set used {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      if {[$area yMin] < $cut && [$area yMax] > $cut && [$area xMax] > $west && [$area xMin] < $east} {
        dict set layers [[$guide getLayer] getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      dict incr used $layer
    }
  }
  foreach layer {Metal2 Metal4} {
    set tracks [expr {($east - $west) / [[$tech findLayer $layer] getPitch]}]
    set count [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
    puts $handle [format "%-44s %-7s %6d %6d %5.0f%%" [$inst getName] $layer $count $tracks [expr {100.0 * $count / $tracks}]]
  }
}
close $handle

# A large overflow will not route clean, so the stage stops here with the
# congestion report unless ROUTE_MAX_OVERFLOW allows it.
set congested 0
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set handle [open $reports/route_congestion.rpt]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr congested
    incr overflow $count
  }
  close $handle
}
puts "global route: overflow $overflow in $congested congested places"
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  write_db $out/route_congested.odb
  error "global route overflow $overflow, see $reports/route_congestion.rpt"
}

# ANTENNAS
# Diodes go in after global route, while the guides can still move. Each
# round reroutes every net near a new diode, which took over 35 minutes for
# the first round at this size, so the number of rounds is a setting.
if {$::env(ANTENNA_ITERATIONS) > 0} {
  repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin 10
}

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
# They go in before detailed routing, which then routes around them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
# The search-and-repair iterations are bounded, so that a congested layout
# ends with its violations listed rather than running for a day.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "detailed route: $violations violations"

# ANTENNA CHECK
check_antennas -report_file $reports/route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]

# The database is written ahead of extraction, which drops the router's
# patches from it.
write_db $out/route.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/route_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/route_hold_fast.rpt
set handle [open $reports/route_summary.rpt w]
puts $handle "groute_overflow $overflow"
puts $handle "droute_violations $violations"
puts $handle "antenna_nets $antenna_nets"
puts $handle [format "setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
puts $handle [format "hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]]

# Shift is read last, over func, since nothing follows it in this session.
foreach sdc $::env(SHIFT_SDC) {
  read_sdc $sdc
}
puts $handle [format "shift_setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "shift_hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
puts $handle [format "shift_hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]]
close $handle
