# expect: aspect_ratio die
# The outline cut to 100 um high, about 3.3:1.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + int([ord::microns_to_dbu 100.0])}]]
write_db $::env(CASE_OUT)
