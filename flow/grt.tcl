source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_checkpoint cts
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $out/reports
file mkdir $reports

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 and clocks on Metal4 and Metal5, and
# TopMetal1 carries the grid alone. Crowded lower layers slow detailed
# routing, so Metal2 and Metal3 give up half their capacity; Metal5 keeps
# room for the east-west wires across the macros. With 0.65 on Metal2 the
# channels past the weight macros ran out of vertical tracks (29,799
# overflow after the tree on closure pass 2, runs/closure_2.rst).
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# The rip-up rounds are bounded, because each round of 50 took over ten
# minutes on a congested trial and removed little.
global_route -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $::env(GROUTE_ITERATIONS)

# SRAM CLOCK PINS ON GLOBAL ROUTES
# The tree stage pads each SRAM clock pin to the latest register on
# placement estimates. Routed, the weight macros' pins of route 12 came
# about 0.5 ns later than that estimate and set both the insertion (2.96
# ns) and the skew (0.88 ns) of the slow corner (runs/closure_3.rst): the
# macros block the lower metals and clock nets keep to Metal4 and Metal5,
# so the routes to these pins are longer than the estimate. On the global
# routes, which honour the same layers, each pin that is later than the
# latest register gives back pad buffers from its end of the chain, one at
# a time while the pin stays at least half a stage later than the target,
# and the changed nets are routed again.
estimate_parasitics -global_routing
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm
    }
  }
}
set macro_pin_names [lmap iterm $macro_clock_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set register_late 0.0
set macro_seen 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_seen
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $register_late} {
    set register_late $arrival
  }
}
if {$register_late <= 0.0 || $macro_seen != [llength $macro_clock_pins]} {
  error "SRAM clock pin balance: latest register at $register_late ns, $macro_seen of [llength $macro_clock_pins] SRAM clock pins among the registers"
}
global_route -start_incremental
set trimmed 0
foreach iterm $macro_clock_pins name $macro_pin_names {
  set late [get_property [get_pins $name] arrival_max_rise]

  # pad chain from the pin back, with the arrival at each pad's input
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
    set pad [$driver getInst]
    lappend chain $pad [get_property [get_pins "[$pad getName]/A"] arrival_max_rise]
    set net [[$pad findITerm A] getNet]
  }

  set excess [expr {$late - $register_late}]
  set arrival $late
  set removed {}
  foreach {pad input} $chain {
    set stage [expr {$arrival - $input}]
    if {$excess < $stage / 2.0} break
    set excess [expr {$excess - $stage}]
    set arrival $input
    lappend removed $pad
  }
  if {[llength $removed]} {
    set feed [[[lindex $removed end] findITerm A] getNet]
    set nets [lmap pad $removed {[$pad findITerm X] getNet}]
    $iterm disconnect
    foreach pad $removed {
      odb::dbInst_destroy $pad
    }
    foreach old $nets {
      odb::dbNet_destroy $old
    }
    $iterm connect $feed
    incr trimmed [llength $removed]
  }
  puts [format "sram clock %s: %.3f ns against %.3f ns, %d of %d pads removed" $name $late $register_late \
    [llength $removed] [expr {[llength $chain] / 2}]]
}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_trim.rpt -allow_congestion
estimate_parasitics -global_routing
puts "sram clock pins: $trimmed pad buffers removed"

proc summary {tag} {
  puts [format "%s: setup slow %.3f ns (tns %.1f), hold slow %.3f, typ %.3f, fast %.3f ns" $tag \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner slow -min] [worst_slack -corner typ -min] [worst_slack -corner fast -min]]
}

# ELECTRICAL REPAIR
# The routed wires go round the macros and are longer than the placement
# estimate, so slew and load are repaired again on the global routes, with
# margin for the step to extracted parasitics. The constraints are read
# again on these parasitics first, so that each port's reference register is
# taken from the arrivals as sign-off takes it.
estimate_parasitics -global_routing
flow_constraints $::env(FLOW_SDC)
estimate_parasitics -global_routing
summary "global route"
# As after the tree: the repair's transition limit, and scan_en and
# test_mode free while it runs.
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
flow_constraints $::env(FLOW_SDC)
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]

# SETUP REPAIR
# A second pass may only remove buffers, size and swap pins, because the
# first can thread long rebuffer chains that legalization then stretches.
# Both are bounded, because an iteration takes about 2 s on global-route
# parasitics at three corners (800 took 30 minutes on a trial).
repair_timing -setup -setup_margin 0.05 -max_iterations 200
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap" -max_iterations 100
summary "after setup repair"

# HOLD REPAIR
# Hold is repaired at every corner at once, function first and then scan
# shift, and may not spend setup slack.
repair_timing -hold -hold_margin 0.05
flow_constraints $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.05
flow_constraints $::env(FLOW_SDC)
summary "after hold repair"

# ROUTE AGAIN
# The repaired netlist is legalized and routed afresh. Incremental routing
# of the changed nets in a crowded trial layout had not ended after 20
# minutes, where a full route takes about five.
detailed_placement
global_route -congestion_report_file $reports/grt_congestion_repair.rpt -allow_congestion -verbose \
  -congestion_iterations $::env(GROUTE_ITERATIONS)
estimate_parasitics -global_routing
flow_constraints $::env(FLOW_SDC)
estimate_parasitics -global_routing
summary "routed again"

# CONGESTION
set congested 0
set overflow 0
if {[file exists $reports/grt_congestion_repair.rpt]} {
  set handle [open $reports/grt_congestion_repair.rpt]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr congested
    incr overflow $count
  }
  close $handle
}
puts "global route: overflow $overflow in $congested congested places"

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/grt_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/grt_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
set handle [open $reports/grt_summary.rpt w]
puts $handle "groute_overflow $overflow"
puts $handle "hold_cells $hold_cells"
puts $handle [format "setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]]
foreach corner {slow typ fast} {
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
}
close $handle

if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  write_db $out/grt_congested.odb
  error "global route overflow $overflow, see $reports/grt_congestion_repair.rpt"
}
write_db $out/grt.odb
