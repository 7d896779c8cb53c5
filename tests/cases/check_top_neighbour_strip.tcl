# expect: neighbour_strip or 7.78%
# revision: north
# North cut to 127.98 um, the earlier rule's height (0.92 of base rounded up to the row grid),
# which leaves the neighbour 10.80 um of base's 138.78.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + int([ord::microns_to_dbu 127.98])}]]
write_db $::env(CASE_OUT)
