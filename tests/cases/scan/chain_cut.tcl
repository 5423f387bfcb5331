# expect: the output matches no delay
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [incr count] == 5000} {
    puts "scan input of [$inst getName] disconnected"
    [$inst findITerm SCD] disconnect
    break
  }
}
if {$count < 5000} {
  error "only $count scan registers"
}
