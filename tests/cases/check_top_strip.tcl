# expect: strip at least
# The outline four rows lower than the plan, so the strip above the partitions is too low.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - int([ord::microns_to_dbu 2.16])}]]
write_db $::env(CASE_OUT)
