source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
source [file dirname [info script]]/electrical.tcl

# The constraints wait for the parasitics, so the checkpoint is read bare.
set out $::env(FLOW_BUILD)
read_db $out/eco5.odb
set block [ord::get_db_block]
set platform $::env(PLATFORM_DIR)
set reports $out/reports
file mkdir $reports
set failures 0

proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

# FINAL CHECKS
global_connect
if {[catch {check_placement -verbose} message]} {
  fail placement $message
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "$net: $message"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  fail routing "$unrouted signal nets have no wires"
}
set antenna_nets unknown
if {[catch {check_antennas -report_file $reports/final_antenna.rpt} message]} {
  fail antenna $message
} else {
  set antenna_nets [ant::antenna_violation_count]
}

# CLOCK TRUNKS
# The ECO stages hold the trunk wires as FIXED; the hand-off views carry
# them as ROUTED, as every other net.
eco_hold_trunks ROUTED

# NET NAMES
# The clock-tree script gives a buffer and its output net one name, which
# Verilog readers refuse, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# VIEWS
write_db $out/final.odb
write_verilog $out/final.v
write_def $out/final.def

# STREAM
# KLayout reads the DEF against the kit's LEFs and merges the drawn cells of
# the standard cells and the SRAMs.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set cells [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $::env(SRAM_MACROS) {
  lappend lefs $::env(SRAM_DIR)/lef/$macro.lef
  lappend cells $::env(SRAM_DIR)/gds/$macro.gds
}
file delete $out/final.gds
if {[catch {exec klayout -zz -r scripts/stream_gds.py \
      -rd tech=$platform/sg13g2.lyt -rd layer_map=$platform/sg13g2.map \
      -rd lefs=[join $lefs] -rd cells=[join $cells] \
      -rd design_def=$out/final.def -rd top=$::env(DESIGN_TOP) \
      -rd out=$out/final.gds >@ stdout 2>@ stderr} message]} {
  fail gds $message
}

# PICTURE
if {[catch {exec klayout -zz -r scripts/layout_image.py \
      -rd gds=$out/final.gds \
      -rd out=$out/layout.png -rd width=1200 -rd height=900 >@ stdout 2>@ stderr} message]} {
  fail picture $message
}

# REPORTS
timing_parasitics $out/parasitics
timing_constraints $::env(FLOW_SDC)
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/final_hold_fast.rpt
# Setup and hold are judged at both corners in each mode: a negative worst
# slack fails the stage, as it would fail sign-off's slack check. So does a
# pin over its Liberty slew or load limit (flow/electrical.tcl), as it
# would fail sign-off's electrical check.
proc judge_timing {mode} {
  foreach miss [eco_electrical_misses] {
    lassign $miss kind pin limit value
    fail electrical [format "%s %s at %s is %s against %s" $mode $kind $pin $value $limit]
  }
  foreach {corner side} {slow max slow min fast max fast min} {
    lassign [timing_worst $side $corner] slack from to
    set kind [dict get {max setup min hold} $side]
    puts [format "finish: %s worst %s at the %s corner %.3f ns, %s -> %s" $mode $kind $corner $slack $from $to]
    if {$slack < 0} {
      fail timing [format "%s %s at the %s corner misses by %.3f ns at %s" $mode $kind $corner [expr {-$slack}] $to]
    }
  }
}
judge_timing func
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set handle [open $reports/final_summary.rpt w]
puts $handle [format "setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
puts $handle [format "hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]]

# Shift is read last, over func, since nothing follows it in this session.
timing_constraints $::env(SHIFT_SDC)
judge_timing shift
puts $handle [format "shift_setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "shift_hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
puts $handle [format "shift_hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]]
puts $handle "antenna_nets $antenna_nets"
puts $handle [format "cell_area_um2 %.0f" $cell_area]
close $handle

if {$failures} {
  puts "finish: $failures failed"
  exit 1
}
puts "finish: passed"
