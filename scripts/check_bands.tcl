set out $::env(FLOW_BUILD)
foreach lef [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef] {
  read_lef $lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_db $out/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

# BANDS
# The logic bands lie between the four weight macros, each with the macro
# halo taken off: north of the first, between the first pair, between the
# second pair and south of the last. A unit may have at most this share of
# its cell area outside its band.
set halo [expr {10 * $dbu}]
set allowed_share 0.02
set weights [lsort -integer -decreasing -index 0 [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
if {[llength $weights] != 4} {
  fail bands "[llength $weights] weight macros, not 4"
  puts "check_bands: $failures failed"
  exit 1
}
lassign $weights first second third fourth
set band_limits [dict create \
  north [list [expr {[lindex $first 1] + $halo}] [$core yMax]] \
  lanes01 [list [expr {[lindex $second 1] + $halo}] [expr {[lindex $first 0] - $halo}]] \
  lanes23 [list [expr {[lindex $fourth 1] + $halo}] [expr {[lindex $third 0] - $halo}]] \
  back [list [$core yMin] [expr {[lindex $fourth 0] - $halo}]]]
set unit_band {
  u_control north u_reg_cdc north u_input_stage north u_sample_store north
  g_lane[0] lanes01 g_lane[1] lanes01 g_lane[2] lanes23 g_lane[3] lanes23
  u_channel_est back u_combiner back
}

# UNITS
# A cell belongs to the unit named first in its instance path, and a lane's
# cells to their lane under the lane array.
set area {}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  set path [split [$inst getName] /]
  set unit [lindex $path 0]
  if {$unit eq "u_lane_array" && [llength $path] > 2} {
    set unit [lindex [split [lindex $path 1] .] 0]
  }
  set unit [string map {\\ {}} $unit]
  if {![dict exists $unit_band $unit]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $cell_area : $cell_area}]
  lassign [dict get $band_limits [dict get $unit_band $unit]] bottom top
  set box [$inst getBBox]
  if {[$box yMin] < $bottom || [$box yMax] > $top} {
    dict set outside $unit [expr {[dict exists $outside $unit] ? [dict get $outside $unit] + $cell_area : $cell_area}]
  }
}
foreach unit [dict keys $unit_band] {
  if {![dict exists $area $unit]} {
    fail bands "$unit has no cells"
    continue
  }
  set away [expr {[dict exists $outside $unit] ? [dict get $outside $unit] : 0.0}]
  set share [expr {$away / [dict get $area $unit]}]
  puts [format "band %-8s %-15s %9.0f um2, %5.2f%% outside" [dict get $unit_band $unit] $unit [dict get $area $unit] [expr {100 * $share}]]
  if {$share > $allowed_share} {
    fail bands [format "%s has %.1f%% of its cell area outside the %s band" $unit [expr {100 * $share}] [dict get $unit_band $unit]]
  }
}

# POCKETS
# The rows between two sample banks, west edge of the banks to their east
# edge, are left by wires only to the west or into the east channel. Their
# cell density may not exceed the rest of the north band's by more than
# this many points. Closure pass 1's placement had its pockets 67.1% full
# against 45.8% in the rest of the band, with 9,349 global-route overflow
# there, and the second pass's 77.0% against 43.7%, with 88,041.
set pocket_margin 0.10
set banks [lsort -integer -decreasing -index 1 [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
if {[llength $banks] != 4} {
  fail pockets "[llength $banks] sample banks, not 4"
} else {
  set pockets {}
  for {set index 0} {$index < 3} {incr index} {
    lassign [lindex $banks $index] x0 y0 x1
    lassign [lindex $banks [expr {$index + 1}]] - - - y1
    lappend pockets [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] $x1 [expr {$y0 - $halo}]]
  }
  lassign [dict get $band_limits north] north_bottom north_top
  set pocket_cells 0.0
  set north_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $north_bottom} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set in_pocket 0
    foreach pocket $pockets {
      lassign $pocket x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0 && [$box yMin] < $y1} {
        set in_pocket 1
      }
    }
    if {$in_pocket} {
      set pocket_cells [expr {$pocket_cells + $cell_area}]
    } else {
      set north_cells [expr {$north_cells + $cell_area}]
    }
  }
  # Row area: the rows' sites inside each rectangle, blockages aside.
  proc row_area {block x0 y0 x1 y1} {
    set total 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set left [expr {max($x0, [$box xMin])}]
      set right [expr {min($x1, [$box xMax])}]
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && $right > $left} {
        set total [expr {$total + double($right - $left) * ([$box yMax] - [$box yMin])}]
      }
    }
    return $total
  }
  proc blocked_area {block x0 y0 x1 y1} {
    set total 0.0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set left [expr {max($x0, [$box xMin])}]
      set right [expr {min($x1, [$box xMax])}]
      set low [expr {max($y0, [$box yMin])}]
      set high [expr {min($y1, [$box yMax])}]
      if {$right > $left && $high > $low} {
        set total [expr {$total + double($right - $left) * ($high - $low)}]
      }
    }
    return $total
  }
  set pocket_rows 0.0
  foreach pocket $pockets {
    set pocket_rows [expr {$pocket_rows + [row_area $block {*}$pocket]}]
  }
  set north_rows [expr {[row_area $block [$core xMin] $north_bottom [$core xMax] $north_top] \
    - [blocked_area $block [$core xMin] $north_bottom [$core xMax] $north_top] - $pocket_rows}]
  if {$pocket_rows <= 0 || $north_rows <= 0} {
    fail pockets "no rows found in the pockets or the north band"
  } else {
    set pocket_density [expr {$pocket_cells / $pocket_rows}]
    set north_density [expr {$north_cells / $north_rows}]
    puts [format "pockets %5.1f%% of their rows, rest of the north band %5.1f%%" [expr {100 * $pocket_density}] [expr {100 * $north_density}]]
    if {$pocket_density > $north_density + $pocket_margin} {
      fail pockets [format "the pockets between the sample banks are %.1f%% full, more than %.0f points over the rest of the north band (%.1f%%)" \
        [expr {100 * $pocket_density}] [expr {100 * $pocket_margin}] [expr {100 * $north_density}]]
    }
  }
}

if {$failures} {
  puts "check_bands: $failures failed"
  exit 1
}
puts "check_bands: passed"
