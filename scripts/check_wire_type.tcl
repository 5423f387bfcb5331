# WIRE TYPE CHECK
# The ECO stages hold the clock trunk wires by encoding them again as FIXED,
# and the finish stage as ROUTED (flow/eco_lib.tcl). Each time, the new
# opcode stream must equal the old one except in the wire type bits, or the
# stage stops. This script runs that step on a wire that it builds on the
# global placement database (a Metal2 run, a via to Metal3, a Metal3 run, a
# branch from a junction and one with an extension), and on the wires that
# a case builds instead (tests/cases/flow/wiretype_*.tcl), each of which
# must make it fail.
source [file dirname [info script]]/../flow/eco_lib.tcl
foreach lef [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef] {
  read_lef $lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_db $::env(FLOW_BUILD)/$::env(CHECK_STAGE).odb
set ::block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set via [lindex [lmap v [$tech getVias] {
  if {[[$v getBottomLayer] getName] eq "Metal2" && [[$v getTopLayer] getName] eq "Metal3"} {set v} else continue
}] 0]
if {$via eq ""} {
  error "no Metal2 to Metal3 via in the technology"
}

# Builds a net named name whose wire the body encodes with the encoder $e.
proc wire_net {name body} {
  set net [odb::dbNet_create $::block $name]
  set e [odb::dbWireEncoder]
  $e begin [odb::dbWire_create $net]
  eval $body
  $e end
  $e -delete
  return $net
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
} else {
  set nets [list [wire_net wire_type_plain {
    $e newPath $::metal2 ROUTED
    set junction [$e addPoint 20000 20000]
    $e addPoint 60000 20000
    $e addTechVia $::via
    $e addPoint 60000 40000
    $e newPath $junction ROUTED
    $e addPoint 20000 50000
    $e newPathExt $junction 60 ROUTED
    $e addPoint 10000 20000
  }]]
}
set failed 0
foreach net $nets {
  set before [eco_wire_raw [$net getWire]]
  foreach type {FIXED ROUTED} {
    if {[catch {eco_set_wire_type $net $type} message]} {
      puts "FAIL wire type: $message"
      set failed 1
      break
    }
  }
  if {!$failed && [eco_wire_raw [$net getWire]] ne $before} {
    puts "FAIL wire type: [$net getName] is not the same after FIXED and back to ROUTED"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "wire type: passed on [llength $nets] nets"
