# CLOCK TRUNK PLAN
# The clock runs from a root buffer beside clk down the west margin and east along one M4 track
# just above the partition row. That track passes under the flow-state macros in both revisions
# (north leaves 3.3 um between the partitions and the macros, with no rows), so the trunk's
# buffers stand on the first row above it wherever no macro covers that row. One trunk buffer
# stands beside each of the first three partition clock pins, and the last segment ends at the
# far partition. The plan is kept on the block as the property clock_trunk for the tree step.
set trunk_block [ord::get_db_block]
set trunk_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_layer M4
set trunk_pitch 0.048
set trunk_offset 0.012
set trunk_halo 2.0

set trunk_stages {}
set trunk_macros {}
foreach inst [$trunk_block getInsts] {
  switch -- [[$inst getMaster] getName] {
    table_stage { lappend trunk_stages $inst }
    fakeregfile_128x64 { lappend trunk_macros $inst }
  }
}
set trunk_stages [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $trunk_stages]
if {[llength $trunk_stages] != 4 || [llength $trunk_macros] != 4} {
  error "trunk_plan: expected four partitions and four macros"
}

set stage_top 0
set pin_x {}
foreach inst $trunk_stages {
  set stage_top [expr {max($stage_top, [[$inst getBBox] yMax])}]
  set box [[$inst findITerm clk] getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $trunk_dbu}]
}
set stage_top [expr {$stage_top / double($trunk_dbu)}]

# The track lies 1.6 um above the partitions, clear of their pins' vias, and at least a micron
# below the lowest macro.
set macro_bottom 1e9
set blocked {}
foreach inst $trunk_macros {
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [$box yMin] / double($trunk_dbu))}]
  lappend blocked [list [expr {[$box xMin] / double($trunk_dbu) - $trunk_halo}] \
    [expr {[$box xMax] / double($trunk_dbu) + $trunk_halo}] [expr {[$box yMin] / double($trunk_dbu) - $trunk_halo}]]
}
set track_y [expr {$trunk_offset + round(($stage_top + 1.6 - $trunk_offset) / $trunk_pitch) * $trunk_pitch}]
if {$track_y > $macro_bottom - 1.0} {
  error "trunk_plan: no free M4 track between the partitions ($stage_top um) and the macros ($macro_bottom um)"
}

# Buffers stand on the first row above the partitions' halo. Where a macro's halo covers that
# row, a buffer moves east past the macro.
set row_y [expr {$stage_top + $trunk_halo}]
proc trunk_free_x {x row_y blocked} {
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span west east bottom
    if {$x >= $west && $x <= $east && $row_y + 0.27 > $bottom} {
      set x [expr {$east + 0.5}]
    }
  }
  return $x
}
set buffer_x {}
foreach x [lrange $pin_x 0 2] {
  lappend buffer_x [trunk_free_x [expr {$x + 1.0}] $row_y $blocked]
}
set drop_x {}
foreach x $pin_x {
  lappend drop_x [trunk_free_x [expr {$x - 1.0}] $row_y $blocked]
}

set port_box [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $trunk_dbu}]
set trunk_plan [dict create layer $trunk_layer track_y $track_y row_y $row_y root_x 1.5 root_y $port_y \
  buffer_x $buffer_x drop_x $drop_x pin_x $pin_x stages [lmap inst $trunk_stages {$inst getName}]]
set property [odb::dbStringProperty_find $trunk_block clock_trunk]
if {$property ne "NULL"} {
  odb::dbProperty_destroy $property
}
odb::dbStringProperty_create $trunk_block clock_trunk $trunk_plan
puts "trunk_plan: $trunk_plan"
