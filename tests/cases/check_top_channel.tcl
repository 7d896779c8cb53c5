# expect: channels u_stage2 to u_stage3
# u_stage3 3 um further east, so its channel is 13 um wide.
read_db $::env(CASE_ODB)
set inst [[ord::get_db_block] findInst u_stage3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + int([ord::microns_to_dbu 3.0])}] $y
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUT)
