# expect: smp_in_data[5] at
set port [[ord::get_db_block] findBTerm {smp_out_data[5]}]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2000.0 + 0.84}]
place_pin -pin_name {smp_out_data[5]} -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
