# Bump feed model for the static drop analysis. The bumps stand on a 25 um checkerboard, VDD and
# VSS alternating, so that each rail's bumps are 50 um apart along rows and columns. A bump feeds
# the M9 straps of its net under its 16 um pad, at three points on each strap (fewer where a strap
# ends under the pad).
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

set pitch 25.0
set pad 16.0
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

proc straps {block net_name layer_name} {
  set found {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $found]} {
    error "bumps: $net_name has no $layer_name straps"
  }
  return $found
}

set sources [dict create VDD {} VSS {}]
set pads [dict create VDD 0 VSS 0]
foreach net {VDD VSS} {
  set net_straps [straps $block $net M9]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} continue
      set x [expr {$first_x + $column * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      set fed 0
      foreach strap $net_straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) > $pad / 2} continue
        foreach offset {-6.0 0.0 6.0} {
          set point [expr {$y + $offset}]
          if {$point < $y0 || $point > $y1} continue
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point]
          incr fed
        }
      }
      if {!$fed} {
        error "bumps: the $net pad at $x $y covers no $net strap"
      }
      dict incr pads $net
    }
  }
}

set handle [open $::env(BUMP_FILE) w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $handle
puts "bumps: [dict get $pads VDD] VDD and [dict get $pads VSS] VSS pads on a $columns x $rows grid at $pitch um"
