set block [ord::get_db_block]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "macros: expected four macros, found [llength $macros]"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# COLUMNS
# Two columns of two, flush with the core's west, east and south edges, so that no short row
# is left beside a macro without a tap. The macro pins are on its west edge: the west column is
# mirrored so that both columns face the logic between them.
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set east_x [expr {$core_east - $width}]

set slots [list \
  [list $core_west $core_south MY] \
  [list $core_west [expr {$core_south + $height}] MY] \
  [list $east_x $core_south R0] \
  [list $east_x [expr {$core_south + $height}] R0]]

foreach name $macros slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# HOLD BUFFER ROOM
# The macro inputs need about 50 ps of hold, so several buffers per pin will be placed beside
# them. A soft blockage keeps global placement off a strip along the pin edges, which
# legalization and the hold repair may still fill. A partial blockage would serve global
# placement too, but the detailed placer takes it for a hard one.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set room 4.0
set stack_top [expr {$core_south + 2 * $height}]
foreach {x0 x1} [list \
    [expr {$core_west + $width + $halo}] [expr {$core_west + $width + $halo + $room}] \
    [expr {$east_x - $halo - $room}] [expr {$east_x - $halo}]] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $core_south] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $stack_top]]
  $blockage setSoft
}
