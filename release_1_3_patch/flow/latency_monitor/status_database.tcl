foreach lef $::env(PATCH_LEFS) {
  read_lef $lef
}
read_def $::env(PATCH_DEF)

# The spare cells that the patch uses keep their hold against later repairs.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
write_db $::env(PATCH_ODB)
