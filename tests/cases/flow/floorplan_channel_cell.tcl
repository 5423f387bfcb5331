# expect: lies in the west channel beside
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[[$block getCoreArea] xMin] + 4800}] [$macro yMin]
    break
  }
}
