source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint route
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# HELD CLOCK TRUNKS
# The routers leave the wide clock trunk wires as they are (flow/eco_lib.tcl,
# design review P22).
eco_hold_trunks FIXED

# Each net's pins, with their cells' masters and places, so that the nets
# an edit touched can be found again afterwards.
proc net_pins {} {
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

proc summary {tag} {
  puts [format "%s: setup slow %.3f ns (tns %.1f), hold slow %.3f, typ %.3f, fast %.3f ns" $tag \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner slow -min] [worst_slack -corner typ -min] [worst_slack -corner fast -min]]
}

# SRAM OUTPUTS
# The electrical repair leaves nets that an SRAM drives alone: on route 13
# five weight macro data outputs stood at 64 to 80 fF against the macro's
# 64 fF after detailed routing, and lane 2's A_DOUT[8] was still at 74 fF
# at sign-off after this stage's repair had run with a 10% margin. The
# capture flops lie up to 210 um west of the macro's pins. Each SRAM output
# whose load at the slow corner is over 90% of the smallest max_capacitance
# that the macro's slow Liberty gives gets a buffer at its pin, ahead of the
# repair, which then takes up the buffer's net. Names are given, since
# insert_buffer without them crashed in this OpenROAD.
proc macro_cap_limit {master} {
  set file $::env(SRAM_DIR)/lib/${master}_slow_1p08V_125C.lib
  set handle [open $file]
  set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} [read $handle]]
  close $handle
  set values {}
  foreach {match value} $limits {
    lappend values $value
  }
  if {![llength $values]} {
    error "no max_capacitance in $file"
  }
  return [tcl::mathfunc::min {*}$values]
}

proc net_total_cap {net} {
  sta::redirect_string_begin
  set failed [catch {report_net -corner slow -digits 5 [get_full_name $net]} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_net [get_full_name $net]: $message"
  }
  # One value, or the least and the most as LOW-HIGH.
  if {![regexp {Total capacitance:\s*(\S+)} $text -> field]
      || ![regexp {^([0-9]+\.[0-9]+)(?:-([0-9]+\.[0-9]+))?$} $field -> low high]} {
    error "cannot read the total capacitance of [get_full_name $net]: $text"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

proc buffer_macro_outputs {buffer margin} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set limit [expr {[macro_cap_limit [$master getName]] * (1.0 - $margin)}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "no single pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set net [get_nets -of_objects $pin]
      set cap [net_total_cap $net]
      if {$cap <= $limit} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for [get_full_name $pin]"
      }
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -net $net -buffer_cell $buffer -buffer_name sram_out -net_name sram_out \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      puts [format "sram output %s: %.1f fF against %.1f fF, buffered" [get_full_name $pin] [expr {$cap * 1000}] [expr {$limit * 1000}]]
      incr count
    }
  }
  puts "sram outputs buffered: $count"
  return $count
}

# EXTRACTED TIMING
# Parasitics and constraints as sign-off reads them, one SPEF a corner. The
# extraction runs in a session of its own, because it rewrites the wires
# that this stage routes again.
#
# The placement estimate is made first, and the SPEF then replaces it on
# every net it names. The estimate is what gives the resizer a wire model:
# with the SPEF alone it has none, and every net that a repair makes or
# changes is timed by the library's default wire load, which is close to
# nothing (EST-0027). On route 13 that let the electrical repair put a
# sg13g2_buf_1 in front of 1,150 um of wire, and setup went from -0.343 ns
# on this stage's figures to -2.645 ns at sign-off (runs/closure_4.rst,
# design review P26). In this order a probe on route 13's routed database
# kept the extracted figures on untouched nets (-0.738 ns, as the route
# stage's extraction), gave the repair's new nets the placement estimate
# and raised no EST-0027.
if {[catch {exec env EXTRACT_STAGE=route openroad -exit -no_init [file dirname [info script]]/extract.tcl \
      > $out/extract_route.log 2>@1} message]} {
  error "extraction of route.odb failed, see $out/extract_route.log"
}
estimate_parasitics -placement
timing_read_parasitics $out/parasitics_route
timing_constraints $::env(FLOW_SDC)
summary "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
set before [net_pins]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The routed wires are what sign-off reads, so the last slew, load, setup
# and hold misses are repaired here on their extracted parasitics. Fill, if
# any, goes first, so that new cells find room. The electrical repair works
# to REPAIR_MAX_TRANSITION, as in the stages before: the global route
# stage's repair leaves no pin over it on its own parasitics, but once
# routed and extracted 313 pins of closure pass 3 were over 1.0 ns, among
# them the weak drivers of the worst setup paths (up to 1.77 ns). On route
# 11 this repair resized 61 cells and added 21 buffers, and the 598 nets it
# changed routed clean (runs/closure_3.rst). scan_en and test_mode are free
# while it runs, as in the stages before. The repair keeps 10% of margin on
# slew and load, as in the global route stage: route 12 came out of this
# stage with two SRAM write enables at 0.609 ns against the macro's 0.595 ns
# and two weight macro data outputs at 76 and 80 fF against 64 fF, after the
# antenna and open net rounds had routed nets again. The hold margin is 0.05 ns, since
# the antenna rounds route nets again after the hold repair (route 9: -0.079
# ns at sign-off with 0.02 ns).
remove_fillers
global_route -start_incremental
buffer_macro_outputs sg13g2_buf_4 0.1
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The setup repair only sizes cells up and swaps pins. Its buffering moves
# failed here on route 13 for want of a wire model; with the placement
# estimate (route 14) they threaded chains of up to 20 sg13g2_buf_1 rebuffer
# cells into lane 1's window path, and the worst path at the finish stage
# ran through one of them (-1.057 ns, against -0.738 ns before this stage).
# Buffer removal stopped the stage outright: merging two nets' global
# routes failed (GRT-0703, no segment at the pin position), since this
# stage's global routes are those read back from the routed database.
repair_timing -setup -setup_margin 0.02 -sequence "sizeup,swap" -max_iterations 100
repair_timing -hold -hold_margin 0.05
flow_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.05
flow_constraints $::env(FLOW_SDC)

# LEGALIZATION
# Only new and resized cells may move; every other cell is locked while the
# legalizer runs.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
puts "eco: [llength $moved] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING OF THE CHANGED NETS
# A net whose pins changed, moved or were resized loses its wires, and the
# routers take it up again; every other wire stays as it is.
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -allow_congestion \
  -congestion_iterations $::env(GROUTE_ITERATIONS)
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)

# ANTENNAS
check_antennas -report_file $reports/eco_antenna_0.rpt
set antenna_nets [ant::antenna_violation_count]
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
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)
  check_antennas -report_file $reports/eco_antenna_$round.rpt
  set antenna_nets [ant::antenna_violation_count]
  puts "antennas after repair round $round: $antenna_nets nets"
}
# OPEN NETS
# This stage's router can leave open a net whose pins it did not change: on
# route 11 the clock trunk net of clock_trunk_2 lost 504 um of Metal4 along
# the die's west edge, which the router did not count as a violation and the
# finish stage's extraction found as three partly annotated drivers
# (runs/closure_3.rst). An extraction in a session of its own lists such
# drivers (flow/opens.tcl); their nets lose their wires and are routed again,
# in two rounds at most, and the stage stops if any is still open.
for {set round 1} {1} {incr round} {
  write_db $out/eco_routed.odb
  if {[catch {exec env EXTRACT_STAGE=eco_routed OPENS_FILE=$out/eco_opens.txt \
        openroad -exit -no_init [file dirname [info script]]/opens.tcl > $out/opens_$round.log 2>@1} message]} {
    error "open net check failed, see $out/opens_$round.log"
  }
  set handle [open $out/eco_opens.txt]
  set open_nets {}
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "the open net check names $name/$pin, which this database lacks"
    }
    lappend open_nets [[$inst findITerm $pin] getNet]
  }
  close $handle
  set open_nets [lsort -unique [concat $open_nets [eco_unwired_nets]]]
  puts "open nets after round [expr {$round - 1}]: [llength $open_nets] [lmap net $open_nets {$net getName}]"
  if {![llength $open_nets]} break
  if {$round > 2} {
    error "[llength $open_nets] nets still open after two rounds of routing them again"
  }
  global_route -start_incremental
  foreach net $open_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_opens.rpt -allow_congestion \
    -congestion_iterations $::env(GROUTE_ITERATIONS)
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)
  check_antennas -report_file $reports/eco_antenna_opens_$round.rpt
  set antenna_nets [ant::antenna_violation_count]
  eco_hold_trunks FIXED
}
file delete $out/eco_routed.odb

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "detailed route: $violations violations"

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/eco.odb

# REPORTS
# Timing of the result is reported by the finish stage, after its own
# extraction.
set handle [open $reports/eco_summary.rpt w]
puts $handle "eco_cells [llength $moved]"
puts $handle "eco_nets $changed"
puts $handle "droute_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
