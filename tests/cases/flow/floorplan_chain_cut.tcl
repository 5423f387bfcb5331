# expect: registers are in no chain
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [incr count] == 100} {
    [$inst findITerm SCD] disconnect
    break
  }
}
