source [file dirname [info script]]/load.tcl

set out $::env(FLOW_BUILD)
load_checkpoint place
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK WIRES
# Clock nets are routed on CLOCK_ROUTING_LAYERS (Metal4 and Metal5), about
# 0.66 ohm/um, where the platform's clock estimate is a thin layer's
# 2.5 ohm/um. With that estimate the trunk alone took 1.0 to 2.1 ns to the
# bands and the tree was balanced to 3.69 ns; planned with the routed
# layers' mean, the latest branch came to 2.64 ns on the same placement
# (runs/closure_2.rst). The tree is planned with the mean of those layers'
# values, scaled per corner like every other wire.
if {![regexp {^Metal(\d)-Metal(\d)$} $::env(CLOCK_ROUTING_LAYERS) -> clock_low clock_high]} {
  error "CLOCK_ROUTING_LAYERS is '$::env(CLOCK_ROUTING_LAYERS)', not a range of metals"
}
set clock_r {}
set clock_c {}
foreach call $::flow_rc_calls {
  set options [lassign $call command]
  if {$command ne "set_layer_rc" || ![dict exists $options -layer]} continue
  if {[regexp {^Metal(\d)$} [dict get $options -layer] -> level] && $level >= $clock_low && $level <= $clock_high} {
    lappend clock_r [dict get $options -resistance]
    lappend clock_c [dict get $options -capacitance]
  }
}
if {[llength $clock_r] != $clock_high - $clock_low + 1} {
  error "setRC.tcl gives [llength $clock_r] of the clock layers in $::env(CLOCK_ROUTING_LAYERS)"
}
set clock_r [expr {[tcl::mathop::+ {*}$clock_r] / [llength $clock_r]}]
set clock_c [expr {[tcl::mathop::+ {*}$clock_c] / [llength $clock_c]}]
foreach scene [sta::scenes] {
  set_wire_rc -clock -resistance $clock_r -capacitance [expr {$clock_c * [dict get $timing_cap_scale $scene]}] -corner $scene
}
puts [format "clock wires: %.3f ohm/um, %.4f fF/um before the corner's scale" [expr {$clock_r * 1000}] [expr {$clock_c * 1000}]]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 480
set row_height 3780

proc on_site {value origin pitch} {
  expr {$origin + $pitch * round(double($value - $origin) / $pitch)}
}

# BANDS
# The logic bands are the gaps between the stacked macros, found from the
# macros themselves, north to south.
set edges [list [$core yMax]]
foreach entry [lsort -integer -decreasing -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] yMax] [[$inst getBBox] yMin]
}]] {
  lappend edges {*}$entry
}
lappend edges [$core yMin]
set bands {}
set band_spans {}
foreach {top bottom} $edges {
  if {$top - $bottom < $row_height} continue
  lappend bands [on_site [expr {($top + $bottom) / 2}] [$core yMin] $row_height]
  lappend band_spans [list $bottom $top]
}
puts "clock bands: [llength $bands] at [lmap y $bands {expr {$y / $dbu}}] um"

# A cell belongs to the band that contains it. Only a cell beside a macro,
# in no band, goes to the band with the nearest centre line: by centre
# lines alone, registers at the top of a 630 um lane band went to the 30 um
# band above the next macro, and their gates were copied.
proc nearest_band {inst} {
  global bands band_spans
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach span $band_spans {
    lassign $span bottom top
    if {$y >= $bottom && $y <= $top} {
      return $index
    }
    incr index
  }
  set nearest 0
  for {set index 1} {$index < [llength $bands]} {incr index} {
    if {abs($y - [lindex $bands $index]) < abs($y - [lindex $bands $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}

# GATE CLONES
# The placer spreads some gated units over 2 mm of height (a correlator
# reaches from the back end to the window band), and one gate would need a
# tree that long. Each gate is copied into every further band that holds its
# registers, with the same enable and test enable, and the copy drives that
# band's registers only. Every gate then moves to the middle of the registers
# it drives, because the placer left some gates hundreds of um from their
# trees and the weak gate cell cannot drive that wire. An SRAM counts at its
# clock pin: by the macro's corner, a gate of a weight macro's two clock pins
# stood 350 um west of them (route 9).
# A macro lies in no band, and by its centre both weight macros of lanes 1
# and 2 fell to the 30 um band between them: each lane gate was copied for
# its two SRAM pins, and the copies shared one tap in that channel whose wire
# routed round both macros (0.7 ns). An SRAM pin therefore takes the band
# whose span is nearest the pin itself.
proc pin_band {iterm} {
  global band_spans
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  set index 0
  foreach span $band_spans {
    lassign $span bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$index == 0 || $distance < $best} {
      set nearest $index
      set best $distance
    }
    incr index
  }
  return $nearest
}

proc pin_corner {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [$box xMin] [$box yMin]
}

proc move_to_mean {inst pins} {
  set xs [lmap iterm $pins {lindex [pin_corner $iterm] 0}]
  set ys [lmap iterm $pins {lindex [pin_corner $iterm] 1}]
  $inst setLocation [expr {round([::tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}] \
    [expr {round([::tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

set clk_net [[$block findBTerm clk] getNet]
set gated_nets {}
set clones 0
foreach gate [$clk_net getITerms] {
  set gate [$gate getInst]
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set by_band {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend by_band [pin_band $iterm] $iterm
    } else {
      dict lappend by_band [nearest_band [$iterm getInst]] $iterm
    }
  }
  set main [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {band pins} $by_band {llength $pins}]] 0]
  lappend gated_nets $gated
  dict for {band pins} $by_band {
    if {$band == $main} {
      move_to_mean $gate $pins
      continue
    }
    set name "[$gate getName]_band$band"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "[$gated getName]_band$band"]
    $net setSigType CLOCK
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    move_to_mean $copy $pins
    lappend gated_nets $net
    incr clones
  }
}

# GATE DRIVERS
# The gate cell is weak. Driving the SRAM clock pins and the first tree
# buffers, it took 0.9 ns at the slow corner with a slew of 0.7 ns, so each
# gate gets a strong buffer beside it, and the tree is built below that.
set driver [$db findMaster sg13g2_buf_16]
foreach net $gated_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate $iterm
    }
  }
  set inst [$gate getInst]
  set buffer [odb::dbInst_create $block $driver "[$inst getName]_driver"]
  set output [odb::dbNet_create $block "[$net getName]_gate"]
  $output setSigType CLOCK
  $gate disconnect
  $gate connect $output
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "clock gates: [llength $gated_nets] gated nets, $clones of them on copies"

# CLOCK SINKS
# Every load of the clk port goes to a tap of the band nearest in height,
# registers and SRAMs to one tap, clock gates to another.
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set kind [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "gate" : "flop"}]
  dict lappend sinks "$kind [nearest_band $inst]" $iterm
}

# TRUNK PLACES
# The trunk runs 12 um inside the west core edge, clear of the macros.
# Legalization then turns each buffer to its row.
set trunk_x [on_site [expr {[$core xMin] + 12 * $dbu}] [$core xMin] $site_width]
set trunk_buffer [$db findMaster sg13g2_buf_16]
set buffer_count 0
set trunk_nets {}
set taken {}

# Buffers that would share a place step east by 20 sites.
proc free_place {x y} {
  global taken site_width
  while {[dict exists $taken "$x $y"]} {
    incr x [expr {20 * $site_width}]
  }
  dict set taken "$x $y" 1
  return $x
}

proc trunk_buffer {x y input} {
  global block trunk_buffer buffer_count trunk_nets
  set x [free_place $x $y]
  set inst [odb::dbInst_create $block $trunk_buffer "clock_trunk_$buffer_count"]
  set net [odb::dbNet_create $block "clock_trunk_$buffer_count"]
  incr buffer_count
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend trunk_nets $net
  return $net
}

# Each node of the trunk sits halfway between its two halves, so both see the
# same wire and every band is the same number of buffers from the root. A
# node drives the taps of up to five bands itself.
set group 5
proc trunk_node {indexes depth} {
  global bands
  if {$depth == 0} {
    set ys [lmap index $indexes {lindex $bands $index}]
    return [list [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $indexes]
  }
  set half [expr {([llength $indexes] + 1) / 2}]
  set children {}
  foreach part [list [lrange $indexes 0 [expr {$half - 1}]] [lrange $indexes $half end]] {
    lappend children [trunk_node $part [expr {$depth - 1}]]
  }
  set ys [lmap child $children {lindex $child 0}]
  return [list [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $children $depth]
}

set depth [expr {int(ceil(log(ceil([llength $bands] / double($group))) / log(2)))}]
set indexes {}
for {set index 0} {$index < [llength $bands]} {incr index} {
  lappend indexes $index
}
set tree [trunk_node $indexes $depth]

proc build_node {node input} {
  global row_height trunk_x core
  lassign $node y children depth
  set net [trunk_buffer $trunk_x [on_site $y [$core yMin] $row_height] $input]
  if {$depth eq ""} {
    return [lmap band $children {list $band $net $input}]
  }
  set leaves {}
  foreach child $children {
    lappend leaves {*}[build_node $child $net]
  }
  return $leaves
}

# FEED
# Repeaters about every 1000 um carry the pin down to the root of the trunk,
# which sits halfway between the outermost bands.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [on_site [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core xMin] $site_width]
set root_y [lindex $tree 0]
set feed_top [on_site [expr {[$core yMax] - $row_height}] [$core yMin] $row_height]
set feed_length [expr {double($feed_top - $root_y) / $dbu}]
set repeaters [expr {max(1, int(ceil($feed_length / 1000.0)))}]
set net $clk_net
for {set index 0} {$index < $repeaters} {incr index} {
  set y [on_site [expr {$feed_top - ($feed_top - $root_y) * $index / $repeaters}] [$core yMin] $row_height]
  set x [expr {$index == 0 ? max($pin_x, $trunk_x) : $trunk_x}]
  set net [trunk_buffer $x $y $net]
}
set feed_net $net
set leaves [build_node $tree $feed_net]

# TAPS
# Each band's register tap hangs on its trunk node and joins the tree
# builder's list. Clock gates share taps of up to eight, in order of height,
# with at most 400 um of height between a tap's gates, and each tap sits at
# the mean position of its gates, so that the weak gate cells see a sharp
# edge. Taps of eight by height alone joined the estimator's gate in the
# back band to lane gates 1.2 mm north, and that gate's tree set the balance
# target (2.51 ns; 2.33 ns with the height bound). No tree is built on
# these taps. Gate taps hang one trunk level above the register taps, since
# a gate and its driver cost about as much as that level and the first
# levels of a register tree.
set tap_buffer [$db findMaster sg13g2_buf_16]
set tap_nets {}
set node_gates {}

proc tap {name trunk_net x y pins} {
  global block tap_buffer dbu
  set inst [odb::dbInst_create $block $tap_buffer $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $trunk_net
  [$inst findITerm X] connect $net
  $inst setLocation [free_place $x $y] $y
  $inst setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "tap %-16s %5d sinks at %7.1f um" $name [llength $pins] [expr {double($y) / $dbu}]]
  return $net
}

foreach leaf $leaves {
  lassign $leaf band trunk_net parent_net
  if {[dict exists $sinks "gate $band"]} {
    dict lappend node_gates $parent_net {*}[dict get $sinks "gate $band"]
  }
  if {![dict exists $sinks "flop $band"]} continue
  set y [on_site [lindex $bands $band] [$core yMin] $row_height]
  lappend tap_nets [tap "clock_tap_$band" $trunk_net $trunk_x $y [dict get $sinks "flop $band"]]
}
set gate_span 400
set index 0
dict for {trunk_net pins} $node_gates {
  set pins [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] yMin] - [[[$b getInst] getBBox] yMin]}
  }}} $pins]
  set chunks {}
  set chunk {}
  foreach iterm $pins {
    set y [[[$iterm getInst] getBBox] yMin]
    if {[llength $chunk] == 8 || ([llength $chunk] && $y - $low > $gate_span * $dbu)} {
      lappend chunks $chunk
      set chunk {}
    }
    if {![llength $chunk]} {
      set low $y
    }
    lappend chunk $iterm
  }
  lappend chunks $chunk
  foreach chunk $chunks {
    set xs [lmap iterm $chunk {[[$iterm getInst] getBBox] xMin}]
    set ys [lmap iterm $chunk {[[$iterm getInst] getBBox] yMin}]
    set x [on_site [expr {round([::tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}] [$core xMin] $site_width]
    set y [on_site [expr {round([::tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}] [$core yMin] $row_height]
    tap "clock_tap_gates_$index" $trunk_net $x $y $chunk
    incr index
  }
}
foreach net $trunk_nets {
  if {[llength [$net getITerms]] > 9} {
    error "[$net getName] drives [expr {[llength [$net getITerms]] - 1}] taps, above the fanout limit of 8"
  }
}
puts "clock trunk: $buffer_count buffers, [expr {$depth + 1}] levels below a feed of $repeaters"

# WIDE RULE
# Trunk nets are drawn at twice the width and spacing, which halves their
# resistance and their coupling to the signals beside them.
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold 8
# sinks at most. Branches get a buffer every 300 um: with one every 150 um,
# the back band's trees (2,016 and 2,266 sinks) took about 1 ns below their
# roots and set the balance target at 2.63 ns; at 300 um it is 2.51 ns on
# the same placement. The clock fanout pass below keeps every level within
# the limit. The trunk's own rule is the only non-default one, because
# repair after the tree stops on rules of the tree builder's (ODB-0445).
# Dummy loads are left out, since they serve no function. The net names go
# over as plain text, because a Tcl list braces the escaped names and the
# builder then misses them.
set clock_nets [concat $tap_nets $gated_nets [list [[$block findBTerm cfg_clk] getNet]]]
clock_tree_synthesis \
  -clk_nets [join [lmap net $clock_nets {$net getName}]] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# GATE DRIVERS AT THEIR GATES
# The tree builder moves the root driver of each listed net to the root of
# the tree it builds, which left the weak gate cell driving 220 to 510 um of
# wire to its own driver: on route 9 a weight macro's gate took 0.92 ns and
# its driver 0.48 ns, and that macro's clock pin came latest, at 3.33 ns
# against 2.36 to 2.9 ns for the registers (runs/closure_3.rst). Each driver
# goes back beside its gate, so that the strong cell drives the wire to the
# tree.
foreach net $gated_nets {
  set driver [[$net getFirstOutput] getInst]
  set gate [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  $driver setLocation {*}[$gate getLocation]
  $driver setPlacementStatus PLACED
}

# CLOCK FANOUT
# The builder leaves a small gated net on its root buffer alone, up to 32
# sinks on one buffer against the fanout limit of 8. Such sinks are split
# into clusters of eight in order of position, each behind a buffer of its
# own at the cluster's mean.
set split_buffer [$db findMaster sg13g2_buf_8]
set splits 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {
    set pa [[$a getInst] getLocation]
    set pb [[$b getInst] getLocation]
    expr {[lindex $pa 0] + [lindex $pa 1] - [lindex $pb 0] - [lindex $pb 1]}
  }}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set chunk [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block $split_buffer "clock_split_$splits"]
    set branch [odb::dbNet_create $block "clock_split_${splits}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $branch
    }
    move_to_mean $buffer $chunk
    incr splits
  }
}
puts "clock fanout: $splits split buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew_built.rpt

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the built tree once the flag is set.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement
# The tree moves each clock gate to its registers, up to 2.4 mm from the
# buffer that drives its test enable, and the case analysis on scan_en and
# test_mode would keep the repair off those nets (3.3 to 4.4 ns of
# transition on route 9), so both ports are free while it runs.
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
flow_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# BALANCE
# The tree builder balances each listed net on its own, and the gated
# branches come out 0.5 to 1 ns later than the register taps. The pass
# follows the electrical repair, which splits long trunk nets. Each register
# tap and each gate is padded with buffers in front of its input until its
# latest sink meets the latest of all, in three rounds at the slow corner.
# The SRAM clock pins are padded on their own. The builder drives them two
# levels below the root of their net while the registers beside them sit four
# or five levels down, so they came out 0.4 to 0.6 ns early.
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      lappend found {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {![string match sg13g2_slgcp* $master]} {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

set roots {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend roots [$iterm getInst] A X
    }
  }
}
foreach net $gated_nets {
  set driver [[$net getFirstOutput] getInst]
  set gate [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  lappend roots $gate CLK GCLK
}
set macro_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend macro_roots $inst $name {}
    }
  }
}

proc latest {roots} {
  set lates {}
  foreach {inst input output} $roots {
    if {$output eq ""} {
      set pins [get_pins "[$inst getName]/$input"]
    } else {
      set pins [tree_sinks [[$inst findITerm $output] getNet]]
    }
    set late 0.0
    foreach pin $pins {
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    lappend lates $late
  }
  return $lates
}

# The target is taken once, before any padding. The SRAM pins are padded
# only after the taps and gates above them, since their arrivals change with
# those pads and would otherwise be padded twice.
set pad_buffer [$db findMaster sg13g2_buf_4]
set pad_delay 0.14
set pads 0
set target [tcl::mathfunc::max {*}[latest $roots]]
foreach {group roots} [list branches $roots macros $macro_roots] {
  for {set round 0} {$round < 3} {incr round} {
    set lates [latest $roots]
    foreach {inst input output} $roots late $lates {
      set count [expr {int(($target - $late) / $pad_delay)}]
      if {$count < 1} continue
      set pin [$inst findITerm $input]
      set net [$pin getNet]
      set box [$pin getBBox]
      set x [$box xMin]
      set y [$box yMin]
      $pin disconnect
      for {set index 0} {$index < $count} {incr index} {
        set pad [odb::dbInst_create $block $pad_buffer "clock_pad_$pads"]
        set next [odb::dbNet_create $block "clock_pad_$pads"]
        $next setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $next
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set net $next
        incr pads
      }
      $pin connect $net
    }
    estimate_parasitics -placement
    puts [format "clock balance, %s round %d: target %.3f ns, %d pad buffers in all" $group $round $target $pads]
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_skew > $reports/cts_skew_balanced.rpt

# TIMING REPAIR
# The setup misses left after placement are logic depth in the combiner and
# the estimator, which sizing at this stage does not reach, so the setup pass
# is bounded in iterations.
repair_timing -setup -setup_margin 0.05 -max_iterations 200

# The setup pass can thread chains of 40 rebuffer cells into a path between
# bands (control to estimator, -0.73 ns after it), as at placement, so a
# second pass may only remove buffers, size and swap pins.
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap" -max_iterations 100
repair_timing -hold -hold_margin 0.05

# SHIFT HOLD
# Scan shift has paths of its own (every SCD input), so its hold is repaired
# in a second pass with the shift constraints, and function is read again.
foreach sdc $::env(SHIFT_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# LEGALIZATION
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/cts.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/cts_hold_fast.rpt
set handle [open $reports/cts_summary.rpt w]
puts $handle [format "setup_wns_slow_ns %.3f" [worst_slack -corner slow -max]]
puts $handle [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]]
puts $handle [format "hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
puts $handle [format "hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]]
close $handle
