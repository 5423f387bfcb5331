source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
load_checkpoint grid
set block [ord::get_db_block]
set db [ord::get_db]

# GLOBAL PLACEMENT
# Cells take about 40% of the free rows. A target density of 0.6 lets each
# unit gather at its macros' pins, and leaves room for the repair buffers.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
global_placement -timing_driven -routability_driven -density 0.60

# BAND ASSIGNMENT
# Left to itself the placer spreads a unit over two or three bands, and its
# internal nets then cross a weight macro, which no layer below Metal5 can
# cross north-south. Each large unit is given its band: the control unit
# and the sample path north of the weights, lanes 0 and 1 between the first
# pair, lanes 2 and 3 between the second, the estimator and the combiner
# south of them. A unit that leaves its band is squeezed into it in height,
# in its own order, and the placement is then refined from there.
set core [$block getCoreArea]
set weight_boxes [lsort -integer -decreasing -index 0 [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  list [$box yMin] [$box yMax]
}]]
set halo [expr {10 * [$block getDbUnitsPerMicron]}]
lassign $weight_boxes first second third fourth
set band_limits [dict create \
  north [list [expr {[lindex $first 1] + $halo}] [$core yMax]] \
  lanes01 [list [expr {[lindex $second 1] + $halo}] [expr {[lindex $first 0] - $halo}]] \
  lanes23 [list [expr {[lindex $fourth 1] + $halo}] [expr {[lindex $third 0] - $halo}]] \
  back [list [$core yMin] [expr {[lindex $fourth 0] - $halo}]]]
set unit_band {
  u_control north u_reg_cdc north u_input_stage north u_sample_store north
  u_core_reset_sync north u_cfg_reset_sync north u_core_cfg_reset_sync north
  {g_lane\[0\]} lanes01 {g_lane\[1\]} lanes01
  {g_lane\[2\]} lanes23 {g_lane\[3\]} lanes23
  u_channel_est back u_combiner back
}
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set path [split [$inst getName] /]
  set unit [lindex $path 0]
  if {$unit eq "u_lane_array" && [llength $path] > 2} {
    set unit [lindex [split [lindex $path 1] .] 0]
  }
  if {[dict exists $unit_band $unit]} {
    dict lappend members $unit $inst
  }
}
dict for {unit insts} $members {
  lassign [dict get $band_limits [dict get $unit_band $unit]] bottom top
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  set low [lindex $ys [expr {[llength $ys] / 50}]]
  set high [lindex $ys [expr {[llength $ys] - 1 - [llength $ys] / 50}]]
  if {$low >= $bottom && $high + 3780 <= $top} continue
  set scale [expr {min(1.0, double($top - $bottom - 3780) / max($high - $low, 1))}]
  set offset [expr {$bottom + max(0, ($top - $bottom - 3780 - round(($high - $low) * $scale)) / 2)}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set y [expr {$offset + round((min(max($y, $low), $high) - $low) * $scale)}]
    $inst setLocation $x $y
  }
  puts [format "band %-8s %-14s %6d cells from %7.1f-%7.1f um into %7.1f-%7.1f um" [dict get $unit_band $unit] $unit \
    [llength $insts] [expr {$low / 1000.0}] [expr {$high / 1000.0}] [expr {$bottom / 1000.0}] [expr {$top / 1000.0}]]
}

# CELLS OF NO UNIT
# The timing-driven pass keeps the repair buffers it adds (9,160 and 144 on
# route 18); most take a unit's name, but 1,855 cells, those buffers among
# them and the top level's own cells, belong to no unit by name. Left where
# they stood while their units were squeezed, buffers whose driver and
# loads lie in one unit came to lie up to 850 um off the line between them
# (design review P29). Undoing the buffers instead
# (-keep_resize_below_overflow 0) left the placement stage at -2.742 ns
# against -0.354 ns, and moving every such cell to its unit neighbours
# pulled the repeaters of nets between units to the nets' ends, -0.720 ns
# (runs/closure_8.rst). So the cells of no unit are joined into groups by
# their nets of at most 16 pins, and a group whose unit neighbours all
# belong to one unit goes with that unit: each cell to the median place of
# its neighbours of that unit, or of those already moved, pass by pass, and
# into that unit's band. A group between units keeps its place and joins
# the band nearest to it, as before.
proc small_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    lappend nets $net
  }
  return $nets
}
proc repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
set unit_of {}
dict for {unit insts} $members {
  foreach inst $insts {
    dict set unit_of [$inst getName] $unit
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $unit_of [$inst getName]]} continue
  dict set loose [$inst getName] $inst
}
set seen {}
set group_count 0
set shared 0
set moved 0
dict for {name inst} $loose {
  if {[dict exists $seen $name]} continue
  set group [list $inst]
  set units {}
  dict set seen $name 1
  for {set index 0} {$index < [llength $group]} {incr index} {
    foreach net [small_nets [lindex $group $index]] {
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        set other_name [$other getName]
        if {[dict exists $unit_of $other_name]} {
          dict set units [dict get $unit_of $other_name] 1
        } elseif {[dict exists $loose $other_name] && ![dict exists $seen $other_name]
                  && [repeater [lindex $group $index]] && [repeater $other]} {
          dict set seen $other_name 1
          lappend group $other
        }
      }
    }
  }
  incr group_count
  if {[dict size $units] != 1} {
    incr shared [llength $group]
    continue
  }
  set unit [lindex [dict keys $units] 0]
  set placed {}
  while {[llength $group]} {
    set left {}
    set found {}
    foreach cell $group {
      set xs {}
      set ys {}
      foreach net [small_nets $cell] {
        foreach pin [$net getITerms] {
          set other [$pin getInst]
          set other_name [$other getName]
          if {$other_name eq [$cell getName]} continue
          if {[dict exists $unit_of $other_name] || [dict exists $placed $other_name]} {
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        set middle [expr {[llength $xs] / 2}]
        lappend found [list $cell [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
      } else {
        lappend left $cell
      }
    }
    if {![llength $found]} break
    foreach entry $found {
      lassign $entry cell x y
      $cell setLocation $x $y
      dict set placed [$cell getName] 1
      dict lappend members $unit $cell
      incr moved
    }
    set group $left
  }
}
puts "cells of no unit: [dict size $loose] in $group_count groups; $moved moved with their unit, $shared in groups between units left in place"

# BAND REGIONS
# The refinement keeps each unit inside its band. The placer does not spread
# cells that start at a region's centre, so the regions are made only now,
# with every unit already inside its own. They are dropped once the cells
# are legal, since later buffers join no group and would be kept out.
set band_groups {}
dict for {band limits} $band_limits {
  lassign $limits bottom top
  set region [odb::dbRegion_create $block "band_$band"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $bottom [$core xMax] $top
  dict set band_groups $band [odb::dbGroup_create $region "band_$band"]
}
dict for {unit insts} $members {
  set group [dict get $band_groups [dict get $unit_band $unit]]
  foreach inst $insts {
    $group addInst $inst
  }
}

# The regions span the core's width, so the placer leaves cells outside
# them no room (GPL-0301). Every other cell joins the band nearest to it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  set y [lindex [$inst getLocation] 1]
  set nearest ""
  set distance 0
  dict for {band limits} $band_limits {
    lassign $limits bottom top
    set away [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$nearest eq "" || $away < $distance} {
      set nearest $band
      set distance $away
    }
  }
  [dict get $band_groups $nearest] addInst $inst
}

# SAMPLE BANKS
# The placer takes a region's bounding box as its area and sees only the
# fixed cells of the region's own group, so without the banks in the north
# group it spread the north units over them, and legalization then pushed
# those cells into the nearest free rows: the pockets between the banks,
# which wires leave only to the west or into the east channel, since no
# layer below Metal5 crosses a bank north-south. On closure pass 1 the
# pockets held 0.14 mm2 of cells (0.16 mm2, 67% of their rows, on the
# second pass) against 36% in the control band, and global route overflowed
# there (runs/closure_1.rst). The banks join the north group, so that the
# placer sees them. Placement blockages would not serve: the placer counts
# every blockage against every region's area.
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    [dict get $band_groups north] addInst $inst
  }
}

# Timing-driven placement would add buffers that join no group, so this
# pass is driven by wirelength and routability only.
global_placement -skip_initial_place -routability_driven -density 0.60

# The first legalization still sees the regions. Without them it moved
# cells from a band's crowded edge across a weight macro, up to 270 um.
detailed_placement

dict for {band group} $band_groups {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# Four balanced chains on clk and one on cfg_clk, stitched by location. A
# register's clock is traced back through clock gates to its pin.
proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getInst] getMaster]
    set input [expr {[string match sg13g2_slgcp* [$cell getName]] ? "CLK" : "A"}]
    set iterm [[$driver getInst] findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# A chain must not end on a register whose data comes straight from a port,
# a tie cell or the other clock, such as a synchronizer's first stage.
proc plain_end {flop root} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set source [[$pin getInst] getMaster]
    if {[string match sg13g2_tie* [$source getName]]} {
      return 0
    }
    if {[string match sg13g2_sdf* [$source getName]] && [clock_root [[$pin getInst] findITerm CLK]] ne $root} {
      return 0
    }
  }
  return 1
}

set flops {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# The clk registers are cut into four columns of equal count. Each chain
# runs south along the west half of its column and back north along the
# east half, so both ends sit near the north pins.
proc snake {entries} {
  set entries [lsort -integer -index 0 $entries]
  set half [expr {[llength $entries] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 1 [lrange $entries $half end]]
  return [lmap entry [concat $south $north] {lindex $entry 2}]
}
set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * $count / 4}]
  set last [expr {($chain + 1) * $count / 4 - 1}]
  lappend chains [snake [lrange $clk_flops $first $last]] clk
}
lappend chains [snake [dict get $flops cfg_clk]] cfg_clk

set scan_buffer [$db findMaster sg13g2_buf_2]
set index 0
foreach {chain root} $chains {
  set end [expr {[llength $chain] - 1}]
  while {![plain_end [lindex $chain $end] $root]} {
    incr end -1
  }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
      $q connect $net
    }
  }

  # The RTL ties each scan output low. The tie is replaced by a buffer from
  # the last register, which also isolates the port's load.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach pin [$port_net getITerms] {
    set tie [$pin getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 20000}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index on $root: [llength $chain] registers"
  incr index
}
global_connect

# LEGALIZATION
# The checkpoint is legal, so that its supply pins reach the rails for the
# checks that stop here.
detailed_placement
check_placement

write_db $out/gplace.odb
