# expect: side_pins_strip sample_data[63]
# sample_data[63] on the east edge at 40 um, beside u_stage3 instead of above it.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
place_pin -pin_name {sample_data[63]} -layer M4 -location [list [ord::dbu_to_microns [[$block getDieArea] xMax]] 40.044] \
  -pin_size {0.192 0.024} -force_to_die_boundary
write_db $::env(CASE_OUT)
