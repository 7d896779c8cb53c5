# expect: partition_utilization target
# database: stage
# The partition's core twice as tall, as if it had been sized for 25%.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + [$core dy]}]]
write_db $::env(CASE_OUT)
