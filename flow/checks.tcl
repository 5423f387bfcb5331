source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
read_db $out/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures 0

proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

# CONSTRAINTS
# Every object query in the SDC must match something; an empty match is
# turned into an error at the line that made it.
proc strict_match {call code result op} {
  if {$code == 0 && $result eq "" && [lsearch -exact $call -quiet] < 0} {
    error "constraint matches nothing: $call"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  trace add execution $command leave strict_match
}
foreach sdc $::env(CHECK_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    fail sdc "$sdc: $message"
  }
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  if {[catch {source $::env(CHECK_CASE)} message]} {
    fail case "$::env(CHECK_CASE): $message"
  }
}

sta::redirect_string_begin
check_setup -verbose
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  fail check_setup "\n$unconstrained"
}

# MACROS
# Placed and fixed, in the kit's poly direction, on the manufacturing grid,
# inside the core and clear of one another.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail macro "$name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % $grid} {
      fail macro "$name lies off the [expr {$grid / 1000.0}] um grid at [expr {$coordinate / 1000.0}] um"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name reaches outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLY
# Every supply pin is on VDD or VSS, and the grid reaches every instance.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "$net: $message"
  }
}

if {$failures} {
  puts "checks: $failures failed"
  exit 1
}
puts "checks: passed"
