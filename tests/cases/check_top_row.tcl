# expect: partition_row u_stage1
# u_stage1 2 um above the others.
read_db $::env(CASE_ODB)
set inst [[ord::get_db_block] findInst u_stage1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + int([ord::microns_to_dbu 2.0])}]
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUT)
