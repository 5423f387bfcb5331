# expect: FAIL pockets: the pockets between the sample banks are
# 6,000 cells of the control unit are moved into the input band's rows
# between the second and third sample bank, as the placer left them when it
# did not see the banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 6000 || ![string match u_control/* [$inst getName]]} continue
  set x [expr {round((600 + ($moved % 300)) * $dbu)}]
  set y [expr {round((3250 + 3.78 * ($moved / 300)) * $dbu)}]
  $inst setLocation $x $y
  incr moved
}
