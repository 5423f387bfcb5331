# expect: off the
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 2] getLocation] x y
[lindex $macros 2] setPlacementStatus PLACED
[lindex $macros 2] setLocation [expr {$x - 1}] $y
[lindex $macros 2] setPlacementStatus FIRM
