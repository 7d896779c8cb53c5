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

# The signal pins are on M4 with a pitch of three tracks. The stack is raised from the core's
# south edge until they lie on the M4 tracks: off the tracks, the detailed router found no path
# to several macro pins (DRT-0255).
set pin_layer [[ord::get_db_tech] findLayer M4]
set tracks [$block findTrackGrid $pin_layer]
set track_offset [lindex [$tracks getGridY] 0]
set track_pitch [expr {[lindex [$tracks getGridY] 1] - $track_offset}]
set pin_offset {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $pin_layer} {
        set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {$pin_offset ne ""} break
}
if {$pin_offset eq ""} {
  error "macros: no M4 signal pin on [$master getName]"
}
set south_dbu [expr {$track_offset - $pin_offset + $track_pitch \
  * int(ceil(double([$core yMin] + $pin_offset - $track_offset) / $track_pitch))}]
set core_south [ord::dbu_to_microns $south_dbu]
if {[expr {[$master getHeight] % $track_pitch}]} {
  error "macros: [$master getName] is not a whole number of M4 tracks tall"
}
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
