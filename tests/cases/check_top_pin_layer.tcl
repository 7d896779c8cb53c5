# expect: pin_layers sample_valid
# sample_valid stays on the east edge, but on M6.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm sample_valid] getBPins] 0] getBoxes] 0]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name sample_valid -layer M6 -location [list [ord::dbu_to_microns [[$block getDieArea] xMax]] $y] \
  -pin_size {0.192 0.032} -force_to_die_boundary
write_db $::env(CASE_OUT)
