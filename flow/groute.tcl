source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
load_checkpoint place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Signals and clocks stay on Metal2 to Metal5, since TopMetal1 carries the
# grid and TopMetal2 belongs to the chip. Metal1 holds the rails and pins.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# As in the global route stage after the tree (flow/grt.tcl).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set reports $out/reports
file mkdir $reports
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# WEST CHANNEL
# Every guide that crosses the middle of a weight macro's height is counted
# against the tracks of the channel west of it, by layer. Vertical traffic
# past the weights has only this channel below Metal5.
set core [$block getCoreArea]
set handle [open $reports/west_channel.rpt w]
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
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set tracks [expr {($east - $west) / $pitch}]
    set count [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
    puts $handle [format "%-44s %-7s %6d %6d %5.0f%%" [$inst getName] $layer $count $tracks [expr {100.0 * $count / $tracks}]]
  }
}
close $handle

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/groute_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/groute_hold_fast.rpt
set handle [open $reports/groute_summary.rpt w]
puts $handle [format "setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
puts $handle [format "hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]]
close $handle

write_db $out/groute.odb
