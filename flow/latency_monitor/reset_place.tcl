# RESET FLOPS
# Each stage's reset flop drives only its partition's rst_n pin, which is on the partition's
# north edge. Global placement pulls the flop towards the synchronizer as much as towards its
# load, so it is put just north of the pin here, ahead of the scan stitch, and legalized with
# the rest.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach stage {0 1 2 3} {
  set flop [$block findInst "u_reset_stage.rst_n_stage\\\[$stage\\\]\$_DFF_P_"]
  set partition [$block findInst u_stage$stage]
  if {$flop eq "NULL" || $partition eq "NULL"} {
    error "reset_place: no reset flop or no partition for stage $stage"
  }
  lassign [[$partition findITerm rst_n] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "reset_place: u_stage$stage/rst_n has no shape"
  }
  set width [[$flop getMaster] getWidth]
  set y [expr {[[$partition getBBox] yMax] + 3 * $row_height}]
  $flop setLocation [expr {$pin_x - $width / 2}] $y
  $flop setPlacementStatus PLACED
  puts "reset_place: [$flop getName] at [$flop getLocation], u_stage$stage/rst_n at $pin_x $pin_y"
}
