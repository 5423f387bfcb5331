source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
source [file dirname [info script]]/electrical.tcl

# FIFTH ECO ROUND: HOLD AND ELECTRICAL MISSES AFTER THE TRUNK REPAIR
# The fourth round (flow/eco4.tcl) routes clock trunk nets again, and the
# clock arrivals move with them: on route 19 the finish stage read hold at
# -0.018 ns at the fast corner after it (u_lane_array/_1242_/Q ->
# u_channel_est/_30122_/D), against +0.051 ns after the third round
# (runs/closure_9.rst). This round times the fourth round's database on its
# own extraction, in both modes at every corner, and while hold is missed
# repairs it, routes the changed nets, repairs antennas and checks open
# nets, and times the result again, in two rounds at most. Setup is
# reported with each round. A pin over its Liberty slew or load limit on
# the extraction has its driver sized up in the same rounds
# (flow/electrical.tcl), and the stage stops if any such
# miss is left at the end.
#
# The trunk wires are held FIXED here, as in the first three rounds. Left
# ROUTED, the router stopped on one of them while it routed this round's
# hold cells (DRT-0206, checkConnectivity error on clock_trunk_1_net, 1 pin
# not visited), and in the fourth round it left four trunk nets open. Held,
# it spaces new nets from them as from wires of the default width (design
# review P33), so the few nets routed here may come too near a trunk wire;
# sign-off's routing and drc checks judge that.

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint eco4
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# The fourth round's database is extracted in a session of its own, and the
# fill comes out before the estimate (flow/eco3.tcl).
if {[catch {exec env EXTRACT_STAGE=eco4 openroad -exit -no_init [file dirname [info script]]/extract.tcl \
      > $out/extract_eco4.log 2>@1} message]} {
  error "extraction of eco4.odb failed, see $out/extract_eco4.log"
}
remove_fillers
eco_hold_trunks FIXED
estimate_parasitics -placement
set parasitics $out/parasitics_eco4
timing_read_parasitics $parasitics
set worst_hold [eco_worst_hold]
flow_constraints $::env(FLOW_SDC)
eco_summary "eco5 start"
puts [format "eco5: worst hold over both modes %.3f ns" $worst_hold]
set misses [eco_electrical_misses]
puts "eco5: electrical misses at the start: [llength $misses]"
foreach miss $misses {
  puts "eco5: electrical miss $miss"
}

set violations 0
for {set round 1} {($worst_hold < 0.0 || [llength $misses]) && $round <= 2} {incr round} {
  global_route -start_incremental
  set before [eco_net_pins]
  set old_masters [eco_masters]
  flow_constraints $::env(FLOW_SDC)
  if {[llength $misses]} {
    puts "eco5 round $round: [llength [eco_size_drivers $misses 0.1]] drivers sized up"
    # A cell resized outside the repair leaves the estimator with nets to
    # update, and the hold repair then stops (EST-0104): the estimate is
    # made again and the extraction read over it.
    estimate_parasitics -placement
    timing_read_parasitics $parasitics
    flow_constraints $::env(FLOW_SDC)
  }
  repair_timing -hold -hold_margin 0.05
  flow_constraints $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin 0.05
  flow_constraints $::env(FLOW_SDC)
  eco_summary "eco5 round $round, after repair"
  puts "eco5: [eco_legalize $old_masters {}] new or resized cells legalized"
  set tag eco5_r$round
  eco_route $before $tag
  eco_antennas $::env(ANTENNA_ITERATIONS) $tag
  eco_opens eco5_routed $tag
  set violations [eco_drc_count $tag]

  # The open net check has just extracted the database as it stands.
  estimate_parasitics -placement
  set parasitics $out/parasitics_eco5_routed
  timing_read_parasitics $parasitics
  set worst_hold [eco_worst_hold]
  flow_constraints $::env(FLOW_SDC)
  eco_summary "eco5 round $round, routed"
  puts [format "eco5: round %d routed: worst hold %.3f ns over both modes" $round $worst_hold]
  set misses [eco_electrical_misses]
  puts "eco5: round $round routed: [llength $misses] electrical misses"
}
if {[llength $misses]} {
  error "electrical misses left after the rounds: $misses"
}
file delete $out/eco5_routed.odb
check_antennas -report_file $reports/eco5_antenna_end.rpt
puts "eco5: antennas at the end: [ant::antenna_violation_count] nets"
puts "detailed route: $violations violations"
if {$violations} {
  error "the detailed router left $violations violations"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/eco5.odb
