source $::env(PROJECT_ROOT)/flow/latency_monitor/outline.tcl

set block [ord::get_db_block]
set plan [top_outline $::env(TABLE_STAGE_LEF) $::env(REVISION)]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]
set strip_bottom [dict get $plan strip_bottom]
set north_height [dict get $plan north_height]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# PARTITIONS
set stages [instances_of $block table_stage]
if {$stages ne {u_stage0 u_stage1 u_stage2 u_stage3}} {
  error "floorplan: expected partitions u_stage0 to u_stage3, found {$stages}"
}
foreach name $stages x [dict get $plan stage_x] {
  place_macro -macro_name $name -location [list $x [dict get $plan row_y]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# FLOW-STATE MACROS
# Upright at the centre of the strip, pins (west edge) facing the logic beside them. Each keeps
# about 15 um to its west for the address and data logic and the macro pins' hold buffers.
set macros [instances_of $block fakeregfile_128x64]
if {[llength $macros] != 4} {
  error "floorplan: expected four fakeregfile_128x64, found [llength $macros]"
}
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set macro_pitch 24.0
set macro_y [expr {$strip_bottom + ($north_height - $strip_bottom - $macro_height) / 2}]
set first_x [expr {$die_width / 2 - 1.5 * $macro_pitch}]
# In north the strip leaves 3.5 um above and below the macros, too little for the event input
# flops under the event pins and the routes past them, and global routing overflowed there. The
# macros move west of the event pins, with 5 um to spare.
if {$::env(REVISION) eq "north"} {
  set event_width [expr {[llength [port_names $block {event_valid event_data*}]] * 0.576}]
  set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
  set first_x [expr {$die_width / 2 - $event_width / 2 - 5.0 - $macro_width - 3 * $macro_pitch}]
}
foreach name $macros index {0 1 2 3} {
  place_macro -macro_name $name -location [list [expr {$first_x + $index * $macro_pitch}] $macro_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# M5 tracks for the north and south edges, M4 tracks for the west and east edges. West, south
# and east pins sit at coordinates that both revisions have.
set ::pin_depth 0.192
proc put_pin {name layer x y} {
  if {$layer eq "M5"} {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $::pin_depth] -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $::pin_depth 0.024] -force_to_die_boundary
  }
}

# North: the event bus at the centre, event_valid first, then event_data from bit 0.
set event_pins [port_names $block {event_valid event_data*}]
set event_pitch 0.576
set event_x [on_track [expr {$die_width / 2 - [llength $event_pins] * $event_pitch / 2}] 0.012 0.048]
foreach name $event_pins {
  put_pin $name M5 $event_x $die_height
  set event_x [expr {$event_x + $event_pitch}]
}

# West: clock and reset at the middle of the north revision's strip.
set strip_middle [expr {($strip_bottom + $north_height) / 2}]
put_pin clk M4 0 [on_track $strip_middle 0.012 0.048]
put_pin rst_n M4 0 [on_track [expr {$strip_middle - 1.92}] 0.012 0.048]

# East: the sample stream, centred in the north revision's strip.
set sample_pins [port_names $block {sample_ready sample_valid sample_data*}]
set sample_pitch 0.48
set sample_y [on_track [expr {$strip_middle + [llength $sample_pins] * $sample_pitch / 2}] 0.012 0.048]
foreach name $sample_pins {
  put_pin $name M4 $die_width $sample_y
  set sample_y [expr {$sample_y - $sample_pitch}]
}

# South: chains 4P to 4P+3 right under the scan pins of u_stageP; the top's own chains 16 to 19
# and scan_en in the side margins and the channels.
foreach name $stages index {0 1 2 3} {
  set inst [$block findInst $name]
  foreach direction {in out} {
    for {set bit 0} {$bit < 4} {incr bit} {
      set iterm [$inst findITerm "scan_$direction\[$bit\]"]
      if {$iterm eq "NULL"} {
        error "floorplan: $name has no scan_$direction\[$bit\]"
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      put_pin "scan_$direction\[[expr {4 * $index + $bit}]\]" M5 [on_track $x 0.012 0.048] 0
    }
  }
}
set stage_x [dict get $plan stage_x]
set width [dict get $plan partition_width]
set gaps [list [expr {[dict get $plan margin] / 2}]]
foreach left [lrange $stage_x 0 2] {
  lappend gaps [expr {$left + $width + [dict get $plan channel] / 2}]
}
foreach chain {16 17 18 19} gap [list [lindex $gaps 0] [lindex $gaps 1] [lindex $gaps 2] [lindex $gaps 3]] {
  put_pin "scan_in\[$chain\]" M5 [on_track [expr {$gap - 0.96}] 0.012 0.048] 0
  put_pin "scan_out\[$chain\]" M5 [on_track [expr {$gap + 0.96}] 0.012 0.048] 0
}
put_pin scan_en M5 [on_track [expr {[lindex $gaps 2] + 2.88}] 0.012 0.048] 0

foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

source $::env(PROJECT_ROOT)/flow/latency_monitor/trunk_plan.tcl
