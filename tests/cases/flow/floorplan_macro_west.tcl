# expect: from the east core edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 480}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
