# expect: unconstrained
set block [ord::get_db_block]
set register [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] stray_register]
[$register findITerm D] connect [[$block findBTerm smp_in_valid] getNet]
$register setLocation 100000 100000
$register setPlacementStatus PLACED
