# expect: (latest u_sample_store/u_bank0/u_macro/A_CLK
set block [ord::get_db_block]
set pin [[$block findInst u_sample_store/u_bank0/u_macro] findITerm A_CLK]
set net [$pin getNet]
$pin disconnect
lassign [[$pin getInst] getLocation] x y
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 4} {incr index} {
  set delay [odb::dbInst_create $block $master clock_case_delay_$index]
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_case_delay_$index]
  [$delay findITerm X] connect $net
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
$pin connect $net
