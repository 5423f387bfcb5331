source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
load_checkpoint gplace
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ELECTRICAL REPAIR
# Both modes hold scan_en and test_mode by case analysis, and the repair
# skips constant nets, which would leave scan_en driving every scan flop
# (11,489 pins against a fanout limit of 8). The case analysis is lifted
# while the buffer trees are built.
# Sign-off wants a buffer at each port that switches (105 ports met logic
# directly on route 9), so every port gets one first. The repair works to
# REPAIR_MAX_TRANSITION (1.0 ns) rather than the kit's 2.5 ns: on route 9
# the worst path passed a nor4 at 2.16 ns of transition (runs/closure_2.rst,
# Closure pass 3 started).
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# SCAN ENABLE TREE
# scan_en reaches every scan flop (11,750 pins after global placement). The
# repair's own fanout buffering of that net did not finish in two and a half
# hours with this tool version, stopping inside the parasitic reduction of
# the one large net, so its tree is built here by position. The loads are
# split in halves along the wider side until at most eight are left, each
# group gets a buffer at its mean, and the buffers are split the same way
# until the port buffer drives at most eight.
proc split_loads {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  concat [split_loads [lrange $items 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $items $half end] $limit]
}

proc fanout_tree {net master limit prefix} {
  set block [ord::get_db_block]
  set count 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $limit} break
    foreach group [split_loads $loads $limit] {
      set inst [odb::dbInst_create $block $master "${prefix}_$count"]
      set branch [odb::dbNet_create $block "${prefix}_${count}_net"]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      set xs {}
      set ys {}
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $branch
        lappend xs $x
        lappend ys $y
      }
      $inst setLocation [expr {round([tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_loads [$scan_net getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
puts "scan enable tree: [fanout_tree $scan_net [[ord::get_db] findMaster sg13g2_buf_4] 8 scan_en_tree] buffers on [$scan_net getName]"
estimate_parasitics -placement
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# Setup is repaired at the slow corner, in bounded passes: each move
# re-estimates its nets at three corners, and a flop's move re-estimates the
# whole ideal clock net, so an iteration takes about 4 s here. Hold waits for the clock tree: with
# ideal clocks its only misses are the SRAM inputs and the sample ports, and
# on a trial placement the hold pass also threaded a 40-buffer chain into a
# setup-critical soft-value path (-1.10 ns after it, -0.20 ns before).
repair_timing -setup -setup_margin 0.05 -max_iterations 300

# LEGALIZATION
detailed_placement
optimize_mirroring

# Rebuffering in the first pass can leave long buffer chains that look free
# until legalization spreads them (a 40-buffer chain went from met to
# -1.10 ns on a trial placement). A second pass may only remove buffers,
# size and swap pins, which took that placement to -0.17 ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap" -max_iterations 200
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/place_hold_fast.rpt
set handle [open $reports/place_summary.rpt w]
puts $handle [format "setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
puts $handle [format "hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]]
close $handle

write_db $out/place.odb
