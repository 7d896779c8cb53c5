# expect: scan_pin_positions scan_in[5]
# scan_in[5] 1.92 um west of the u_stage1 pin it feeds.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm {scan_in[5]}] getBPins] 0] getBoxes] 0]
set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - 1.92}]
place_pin -pin_name {scan_in[5]} -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(CASE_OUT)
