# TRUNK GUIDES
# Global route sends a trunk net round the partitions where the strip's M4 rows above them are
# busy with the partitions' pin escapes: in north the segment under the macros went down a
# channel and along the south edge, 324 um of wire for 87 um. The trunk nets' guides are
# therefore replaced by the floorplan's plan: M4 along the rows of the trunk's track, and an M5
# column from there to every pin outside those rows, so that detailed routing lays the trunk on
# its track's rows. A probe may set ::trunk_band_layer to M6, which puts the long run on M6 over
# the same rows and reaches it by M5 columns from every pin (scripts/trunk_layer_probe.tcl); the
# flow keeps M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set property [odb::dbStringProperty_find $block clock_trunk]
if {$property eq "NULL"} {
  error "trunk_guides: the floorplan left no clock_trunk plan"
}
set plan [$property getValue]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc cell_of {value grid} {
  set found [lindex $grid 0]
  foreach line $grid {
    if {$line > $value} break
    set found $line
  }
  set next [lindex $grid [expr {[lsearch -exact $grid $found] + 1}]]
  return [list $found $next]
}

set layer_names {M1 M2 M3 M4 M5 M6}
set band_layer [expr {[info exists ::trunk_band_layer] ? $::trunk_band_layer : {M4}}]
if {$band_layer ni {M4 M6}} {
  error "trunk_guides: band layer $band_layer is neither M4 nor M6"
}
foreach name $layer_names {
  set ::layers($name) [$tech findLayer $name]
}
proc guide {net layer via_layer x0 y0 x1 y1 {term 0}} {
  set box [odb::new_Rect [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
  set guide [odb::dbGuide_create $net $::layers($layer) $::layers($via_layer) $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# The track's row, the row below it and the two above hold the trunk and the pins of the buffers
# on it.
set track [expr {int(round([dict get $plan track_y] * $dbu))}]
lassign [cell_of $track $grid_y] row_low row_high
set band_low [lindex [cell_of [expr {$row_low - 1}] $grid_y] 0]
set band_high [lindex [cell_of [lindex [cell_of $row_high $grid_y] 1] $grid_y] 1]

set count 0
foreach net [$block getNets] {
  if {![regexp {^clock_trunk_(root|[0-9]+)_clk$} [$net getName]]} continue
  if {[info exists ::trunk_guide_nets] && [$net getName] ni $::trunk_guide_nets} continue
  $net clearGuides
  set west 1e12
  set east -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lassign [cell_of [expr {([$box xMin] + [$box xMax]) / 2}] $grid_x] x0 x1
    lassign [cell_of [expr {([$box yMin] + [$box yMax]) / 2}] $grid_y] y0 y1
    set west [expr {min($west, $x0)}]
    set east [expr {max($east, $x1)}]
    guide $net M1 M2 $x0 $y0 $x1 $y1 1
    guide $net M2 M3 $x0 $y0 $x1 $y1
    guide $net M3 M4 $x0 $y0 $x1 $y1
    if {$band_layer eq "M6"} {
      guide $net M4 M5 $x0 $y0 $x1 $y1
      guide $net M5 M6 $x0 [expr {min($y0, $band_low)}] $x1 [expr {max($y1, $band_high)}]
    } elseif {$y0 >= $band_low && $y1 <= $band_high} {
      guide $net M4 M4 $x0 $y0 $x1 $y1
    } else {
      guide $net M4 M5 $x0 $y0 $x1 $y1
      guide $net M5 M5 $x0 [expr {min($y0, $band_low)}] $x1 [expr {max($y1, $band_high)}]
      guide $net M4 M5 $x0 $band_low $x1 $band_high
    }
  }
  guide $net $band_layer $band_layer $west $band_low $east $band_high
  incr count
}
if {![info exists ::trunk_guide_nets] && $count != 4} {
  error "trunk_guides: expected four trunk nets, found $count"
}
puts "trunk_guides: $count trunk nets on $band_layer from y [expr {$band_low / double($dbu)}] to [expr {$band_high / double($dbu)}] um"
