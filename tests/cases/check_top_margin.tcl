# expect: margins west
# The whole row 1 um further east.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach name {u_stage0 u_stage1 u_stage2 u_stage3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + int([ord::microns_to_dbu 1.0])}] $y
  $inst setPlacementStatus FIRM
}
write_db $::env(CASE_OUT)
