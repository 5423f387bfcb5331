# expect: reaches outside the core
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 3] getLocation] x y
[lindex $macros 3] setPlacementStatus PLACED
[lindex $macros 3] setLocation [expr {$x + 100000}] $y
[lindex $macros 3] setPlacementStatus FIRM
