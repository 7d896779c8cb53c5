# expect: pin_sides clk
# clk on the north edge instead of the west edge.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {0.012 + 0.048 * round([ord::dbu_to_microns [$die dx]] / 4 / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $x [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.192} \
  -force_to_die_boundary
write_db $::env(CASE_OUT)
