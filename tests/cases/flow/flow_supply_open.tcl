# expect: is not on VDD
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
