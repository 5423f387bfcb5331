read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Fill, decap, tap and antenna cells carry no logic and have no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

set kept 0
set dropped 0
set registers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    incr dropped
    continue
  }
  incr kept
  if {[$inst findITerm SCD] ne "NULL"} {
    incr registers
  }
}
puts "netlist: $kept cells, $registers scan registers, $dropped physical cells left out"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
