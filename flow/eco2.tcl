source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

# SECOND ECO ROUND
# Takes the first round's database (flow/eco.tcl) on its own extracted
# parasitics, and mends what that round leaves (runs/closure_5.rst, design
# review P29, P30):
# - Setup. On route 15, 9 of the 20 worst setup paths ran through a
#   repair buffer that stood 340 to 850 um off the line from its driver to
#   its loads, across one or two weight macros (place40767: nand2b_2 at
#   y 2098 um, flop at y 2060 um, buffer at y 1724 um, below the weight
#   macros of lanes 1 and 2, on the worst path at -0.669 ns). These
#   buffers already stood there after the placement stage. They are moved
#   between their driver and loads. The other worst paths end on weak complex gates of
#   one size (o21ai_1, xnor2_1) in front of long wires, at 0.7 to 0.85 ns
#   of transition; those gates get a buffer at their output.
# - Hold. The first round's open net step routes clock trunk nets again
#   after its hold repair, which moved the clock arrival of whole bands:
#   route 15 came out at -0.067 ns of hold at the fast corner after that
#   round had left none. Here hold is timed again on the extraction of the
#   finished routing, and repaired until it is met or two rounds are done.
# - Antennas. Further rounds of diodes for the nets that the first round
#   left over the ratio.

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint eco
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# HELD CLOCK TRUNKS
# The routers leave the wide clock trunk wires as they are (flow/eco_lib.tcl,
# design review P22).
eco_hold_trunks FIXED

# EXTRACTED TIMING
# As in the first round: the placement estimate first, so that nets which
# the edits make or move get a wire model, then the SPEF of every net as it
# was routed, extracted in a session of its own.
if {[catch {exec env EXTRACT_STAGE=eco openroad -exit -no_init [file dirname [info script]]/extract.tcl \
      > $out/extract_eco.log 2>@1} message]} {
  error "extraction of eco.odb failed, see $out/extract_eco.log"
}
estimate_parasitics -placement
timing_read_parasitics $out/parasitics_eco
timing_constraints $::env(FLOW_SDC)
eco_summary "eco2 start"
set start_slacks [eco_slacks]

remove_fillers
global_route -start_incremental
set before [eco_net_pins]
set old_masters [eco_masters]

# BUFFER PLACES
# A buffer counts as off its line when the detour is over 100 um, and is
# moved when its output has less than 0.1 ns of setup slack. The legalizer
# then finds it a site with every unchanged cell locked.
set relocated [eco_relocate_buffers 100 0.1]
puts "eco2: [llength $relocated] buffers moved towards their drivers"
puts "eco2: [eco_legalize $old_masters $relocated] cells legalized after the moves"
puts [format "eco2: relocated buffers' detours after legalization: %.0f um in all" [eco_report_detours $relocated]]

# The moves leave the estimator with nets marked for a new estimate outside
# a repair, and the next repair then stops (EST-0104, inconsistent
# parasitics state). The estimate and the SPEF are read again as at the
# start, which clears the marks.
estimate_parasitics -placement
timing_read_parasitics $out/parasitics_eco

# The moved buffers' nets keep the SPEF of their old wires until the
# extraction after routing: moving a cell does not make the timer estimate
# its nets again (a probe on route 15's final database kept the worst path
# at -0.669 ns after its buffer was moved and repair_design had run). The
# steps below therefore see the old timing on those nets. In a probe on
# route 15's final database with its fillers removed, timed on placement
# estimates, moving 29 such buffers took the total negative slack from
# -14.2 to -10.5 ns (worst -0.466 to -0.415 ns), and 29 drive buffers as
# below then to -7.0 ns.

# DRIVE BUFFERS AND SIZING
# A weak gate on a failing path with over 0.5 ns of output transition gets
# a sg13g2_buf_8 at its pin, unless one of the moved buffers is on its net.
# The electrical repair, with the margins and free scan nets of the first
# round, takes up the new nets; sizing and pin swaps follow, as in the first
# round (buffering moves of repair_timing threaded rebuffer chains there).
puts "eco2: [eco_drive_buffers 0.0 0.5 sg13g2_buf_8 $relocated] drive buffers"
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.02 -sequence "sizeup,swap" -max_iterations 100
repair_timing -hold -hold_margin 0.05
flow_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.05
flow_constraints $::env(FLOW_SDC)
eco_summary "after repair"
puts "eco2: [eco_legalize $old_masters $relocated] new, resized or moved cells legalized"
set changed [eco_route $before eco2]
set antenna_nets [eco_antennas $::env(ANTENNA_ITERATIONS) eco2]
set reopened [eco_opens eco2_routed eco2]

# HOLD ON THE FINISHED ROUTING
# The open net check has just extracted the database as it stands. Hold is
# timed on that SPEF in both modes and at every corner, and repaired while
# any is missed, in two rounds at most; each round routes, repairs
# antennas and checks for open nets as above.
set hold_rounds 0
for {set round 1} {1} {incr round} {
  # The legalizer, the routers and the diodes have moved and added cells
  # since the last repair, so the estimate comes first here too.
  estimate_parasitics -placement
  timing_read_parasitics $out/parasitics_eco2_routed
  flow_constraints $::env(FLOW_SDC)
  eco_summary "eco2 routed, round [expr {$round - 1}]"
  set worst_hold [eco_worst_hold]
  puts [format "eco2: worst hold over both modes and three corners %.3f ns" $worst_hold]
  if {$worst_hold >= 0.0 || $round > 2} break
  incr hold_rounds
  global_route -start_incremental
  set before [eco_net_pins]
  set old_masters [eco_masters]
  repair_timing -hold -hold_margin 0.05
  flow_constraints $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin 0.05
  flow_constraints $::env(FLOW_SDC)
  puts "eco2: [eco_legalize $old_masters {}] hold cells legalized"
  incr changed [eco_route $before eco2_hold$round]
  set antenna_nets [eco_antennas $::env(ANTENNA_ITERATIONS) eco2_hold$round]
  incr reopened [eco_opens eco2_routed eco2_hold$round]
}
file delete $out/eco2_routed.odb

set violations [eco_drc_count eco2]
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set violations [eco_drc_count eco2_hold$round]
}
puts "detailed route: $violations violations"

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/eco2.odb

# REPORTS
# Timing of the result is reported by the finish stage, after its own
# extraction.
set handle [open $reports/eco2_summary.rpt w]
puts $handle "eco2_start_slacks $start_slacks"
puts $handle "eco2_relocated [llength $relocated]"
puts $handle "eco2_nets $changed"
puts $handle "eco2_reopened $reopened"
puts $handle "eco2_hold_rounds $hold_rounds"
puts $handle "eco2_worst_hold $worst_hold"
puts $handle "droute_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
