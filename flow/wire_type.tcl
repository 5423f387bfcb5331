# WIRE TYPE
# Encodes a routed net's wire again with every path of one type, FIXED or
# ROUTED. The detailed router takes a net whose wire is FIXED as it stands
# and routes round it. Closure pass 8 held the clock trunk nets (non-default
# rule clock_trunk) FIXED through the ECO stages with these procedures, so
# that the router would leave them as the route stage made them (design
# review P22); the trials left the trunk nets that the antenna repair gave
# diodes without a wire, and no stage uses them since (runs/closure_8.rst).
# scripts/check_wire_type.tcl checks the re-encoding.
#
# Each procedure works on ::block.

# The wire is encoded again path by path with the new type, and the new
# opcode stream must equal the old one except in the type bits of its path
# opcodes (PATH, SHORT, JUNCTION and VWIRE), so that no shape can change.
proc eco_wire_raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

proc eco_set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no wire to hold"
  }
  set before [eco_wire_raw $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH { set item [list path [$decoder getLayer] {}] } \
      $odb::dbWireDecoder_JUNCTION { set item [list junction [$decoder getJunctionValue] {}] } \
      $odb::dbWireDecoder_SHORT { set item [list short [$decoder getJunctionValue] {} [$decoder getLayer]] } \
      $odb::dbWireDecoder_VWIRE { set item [list vwire [$decoder getJunctionValue] {} [$decoder getLayer]] } \
      $odb::dbWireDecoder_POINT { set item [list point $id {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { set item [list point $id {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { set item [list via $id [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA { set item [list techvia $id [$decoder getTechVia]] } \
      $odb::dbWireDecoder_RECT { set item [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                                   [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] } \
      $odb::dbWireDecoder_ITERM { set item [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { set item [list bterm [$decoder getBTerm]] } \
      $odb::dbWireDecoder_RULE { lset ops end 2 [$decoder getRule]; continue } \
      default { error "[$net getName]: wire opcode $op is not handled" }
    lappend ops $item
  }
  $decoder -delete
  # A branch from a junction starts with the junction's own point, which
  # the decoder returns as the branch's first point and the encoder writes
  # by itself; an extension there is the branch's (newPathExt).
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set rest [lassign [lindex $ops $index] kind a rule]
    set tail [expr {$rule eq "" ? {} : [list $rule]}]
    if {$kind in {junction short vwire}} {
      set next [lindex $ops [expr {$index + 1}]]
      if {[lindex $next 0] ne "point"} {
        error "[$net getName]: a branch does not start with a point"
      }
      incr index
      set ext [lindex $next 4]
      if {$ext ne ""} {
        if {$kind ne "junction"} {
          error "[$net getName]: a $kind branch with an extension is not handled"
        }
        $encoder newPathExt [dict get $ids $a] $ext $type {*}$tail
        dict set ids [lindex $next 1] [dict get $ids $a]
        continue
      }
      dict set ids [lindex $next 1] [dict get $ids $a]
    }
    switch -- $kind {
      path { $encoder newPath $a $type {*}$tail }
      junction { $encoder newPath [dict get $ids $a] $type {*}$tail }
      short { $encoder newPathShort [dict get $ids $a] [lindex $rest 0] $type {*}$tail }
      vwire { $encoder newPathVirtualWire [dict get $ids $a] [lindex $rest 0] $type {*}$tail }
      point { dict set ids $a [$encoder addPoint $rule {*}$rest] }
      via { dict set ids $a [$encoder addVia $rule] }
      techvia { dict set ids $a [$encoder addTechVia $rule] }
      rect { $encoder addRect $a $rule {*}$rest }
      iterm { $encoder addITerm $a }
      bterm { $encoder addBTerm $a }
    }
  }
  $encoder end
  $encoder -delete
  set bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  set expected {}
  foreach {opcode data} $before {
    if {($opcode & 0x1F) in {0 1 2 13}} {
      set opcode [expr {($opcode & 0x1F) | $bits}]
    }
    lappend expected $opcode $data
  }
  if {[eco_wire_raw [$net getWire]] ne $expected} {
    error "[$net getName]: its wire encoded again as $type differs from the old one beyond the type"
  }
}

# Sets every routed net with a non-default rule to the given wire type and
# returns their names. A net with the rule and no wire is named too; the
# open net step routes it.
proc eco_hold_trunks {type} {
  set names {}
  set unwired {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
      continue
    }
    eco_set_wire_type $net $type
    lappend names [$net getName]
  }
  puts "wires of type $type: [llength $names] nets with a non-default rule: $names; without a wire: [llength $unwired] $unwired"
  return $names
}
