# expect: has orientation R90
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setOrient R90
[lindex $macros 0] setPlacementStatus FIRM
