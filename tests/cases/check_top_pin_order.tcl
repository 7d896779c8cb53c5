# expect: pin_order event_valid
# event_data[5] between event_data[6] and event_data[7].
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm {event_data[6]}] getBPins] 0] getBoxes] 0]
set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + 0.288}]
place_pin -pin_name {event_data[5]} -layer M5 -location [list $x [ord::dbu_to_microns [[$block getDieArea] yMax]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(CASE_OUT)
