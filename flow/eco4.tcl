source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

# FOURTH ECO ROUND: SPACING TO THE CLOCK TRUNK WIRES
# The ECO rounds hold the clock trunk wires as FIXED (design review P22).
# The detailed router then spaces other nets from those wires as if they
# had the layer's default width, not the wider width of their non-default
# rule: on route 19, the second round routed u_lane_array/net49199 on
# Metal3 0.42 um from the centre of clock_trunk_4_net's wide Metal3 run,
# and the third routed net40842 on Metal5 as close to its via, and
# sign-off's routing and drc checks found the five spacing misses (M3.b,
# M3.e, M5.b) that the router had not counted (runs/closure_9.rst).
#
# This round makes the trunk wires ROUTED again, so that the router reads
# them with their rule, and runs the detailed router on the routing as it
# stands: it checks every wire and repairs the misses that it finds. Each
# trunk wire is compared with the one read, and the names of any that the
# repair changed are printed. Open nets are checked as in the other rounds.
# The stage stops if the router leaves a violation.

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint eco3
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# The antenna repair places its diodes among the cells, so the fill goes
# first and is placed again at the end, as in the third round.
remove_fillers
set trunks [eco_hold_trunks ROUTED]
set before {}
foreach name $trunks {
  dict set before $name [eco_wire_raw [[$block findNet $name] getWire]]
}

global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/eco4_congestion.rpt -allow_congestion \
  -congestion_iterations $::env(GROUTE_ITERATIONS)
detailed_route -output_drc $reports/eco4_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)

set changed {}
set unwired {}
foreach name $trunks {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    lappend unwired $name
  } elseif {[eco_wire_raw $wire] ne [dict get $before $name]} {
    lappend changed $name
  }
}
puts "eco4: trunk wires changed by the repair: [llength $changed] $changed; without a wire: [llength $unwired] $unwired"

eco_antennas $::env(ANTENNA_ITERATIONS) eco4
eco_opens eco4_routed eco4
file delete $out/eco4_routed.odb
eco_hold_trunks ROUTED
check_antennas -report_file $reports/eco4_antenna_end.rpt
puts "eco4: antennas at the end: [ant::antenna_violation_count] nets"

set violations [eco_drc_count eco4]
puts "detailed route: $violations violations"
if {$violations} {
  error "the detailed router left $violations violations ($reports/eco4_drc.rpt)"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/eco4.odb
