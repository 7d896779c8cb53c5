# expect: reset_flop_placement rst_n_stage[0] nearest u_stage3/rst_n
# rst_n_stage[0]'s flop 2 um north of u_stage3's rst_n pin.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set flop NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_reset_stage.rst_n_stage[0]$_DFF_P_}} {
    set flop $inst
  }
}
set box [[[$block findInst u_stage3] findITerm rst_n] getBBox]
$flop setPlacementStatus PLACED
$flop setLocation [$box xMin] [expr {[$box yMax] + int([ord::microns_to_dbu 2.0])}]
write_db $::env(CASE_OUT)
