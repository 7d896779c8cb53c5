# Outline of the top, derived from the partition's abstract. Runs in tclsh to print the die and
# core areas for the flow, and is sourced by the floorplan scripts for the same numbers.

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-9) * $grid * 1000) / 1000.0}]
}

proc partition_size {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {MACRO\s+table_stage\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "outline: no size of table_stage in $lef"
  }
  return [list $width $height]
}

# PLAN
# Partitions in a row 5 um above the south edge, 10 um channels, 5 um side margins. North is at
# least 8% lower than base, so its height rounds down to the row grid, and base grows by a row
# until north keeps a 40 um strip above the partitions.
proc top_outline {lef revision} {
  lassign [partition_size $lef] width height
  set row_y 5.0
  set channel 10.0
  set margin 5.0
  set strip 40.0

  # The partitions' origins stay on the 48 nm grid of the M5 tracks, so that their pins are on
  # the top's tracks. Channels and margins round up from there.
  set first_x [snap_up $margin 0.048]
  set step [snap_up [expr {$width + $channel}] 0.048]
  set stage_x {}
  for {set index 0} {$index < 4} {incr index} {
    lappend stage_x [expr {round(($first_x + $index * $step) * 1000) / 1000.0}]
  }
  set die_width [snap_up [expr {[lindex $stage_x end] + $width + $margin}] 0.216]
  set base_height [snap_up [expr {max($die_width / 2.5, ($row_y + $height + $strip) / 0.92)}] 0.54]
  while {[snap_down [expr {0.92 * $base_height}] 0.54] < $row_y + $height + $strip - 1e-9} {
    set base_height [expr {round(($base_height + 0.54) * 1000) / 1000.0}]
  }
  set north_height [snap_down [expr {0.92 * $base_height}] 0.54]
  switch -- $revision {
    base { set die_height $base_height }
    north { set die_height $north_height }
    default { error "outline: unknown revision $revision" }
  }

  return [dict create partition_width $width partition_height $height row_y $row_y channel $channel \
    margin $margin die_width $die_width die_height $die_height north_height $north_height \
    strip_bottom [expr {$row_y + $height}] stage_x $stage_x]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef revision what
  set plan [top_outline $lef $revision]
  set width [dict get $plan die_width]
  set height [dict get $plan die_height]
  set inset 1.08
  switch -- $what {
    die { puts [format "0 0 %.3f %.3f" $width $height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] }
    default { dict for {key value} $plan { puts "$key $value" } }
  }
}
