set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::block [ord::get_db_block]
set block $::block
set ::clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
source $::env(TABLE_STAGE_INSERTION)

proc arrival_ps {pin_name corner} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk $corner]} {
    error "post_cts: no clock arrival at $pin_name in corner $corner"
  }
  return [expr {[dict get $found core_clk $corner] * 1e12}]
}

proc is_tree_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]
                && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]}]
}

# TREE NETS
# The ungated part of the built tree, from the port to the leaves, as {net driver} pairs.
set root [[$block findBTerm clk] getNet]
set ::tree_nets {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver ne ""} {
    lappend ::tree_nets [list $net $driver]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
if {![llength $::tree_nets]} {
  error "post_cts: the clock port drives no buffered tree"
}

# HANGING
# A new buffer beside the held pins takes the tree net whose arrival, measured through the buffer,
# comes closest to the target. The nets are tried in the order of a wire estimate.
proc hang_pins {name pins target x y} {
  set block $::block
  set buffer [odb::dbInst_create $block $::clock_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin connect $output
  }
  set probe "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"

  set ranked {}
  foreach entry $::tree_nets {
    lassign $entry net driver
    set driver_inst [[$block findInst [lindex [split $driver /] 0]] getLocation]
    set distance [expr {(abs([lindex $driver_inst 0] - $x) + abs([lindex $driver_inst 1] - $y)) / 1000.0}]
    set estimate [expr {[arrival_ps $driver slow] + 20 + 0.15 * $distance + 0.0017 * $distance * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [lindex $entry 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([arrival_ps $probe slow] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [lindex $best 1]
  estimate_parasitics -placement
  return [list $probe [lindex $best 1]]
}

# Mean arrival at the top's own registers, before anything is hung on the tree.
set top_mean [dict create]
foreach corner {slow fast} {
  dict set top_mean $corner [mean_clock_arrival core_clk $corner]
}

# Pins of each instance, grouped.
set held [dict create]
foreach entry $::held_clock_pins {
  lassign $entry inst_name pin master
  set inst [$block findInst $inst_name]
  dict lappend held $inst_name [$inst findITerm $pin]
}

set report [open $::env(REPORTS_DIR)/clock_pins.txt w]
puts $report "pin\ttarget slow\tslow\ttarget fast\tfast\ttree net"

# Macros on the register tree, at the registers' mean arrival.
# Partitions early by their own insertion delay, so that their flops line up with the top's.
foreach inst_name [lsort -dictionary [dict keys $held]] {
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  set early [expr {$master eq "table_stage"}]
  set pins [dict get $held $inst_name]
  set box [[lindex $pins 0] getBBox]
  if {$early} {
    set x [expr {[$box xMin] - 2000}]
    set y [expr {[$box yMax] + 2000}]
  } else {
    set x [expr {[$box xMin] - 3000}]
    set y [$box yMin]
  }
  set target [dict get $top_mean slow]
  set target_fast [dict get $top_mean fast]
  if {$early} {
    set target [expr {$target - [dict get $::table_stage_insertion slow]}]
    set target_fast [expr {$target_fast - [dict get $::table_stage_insertion fast]}]
  }
  lassign [hang_pins "${inst_name}_clock_buffer" $pins $target $x $y] probe net
  puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $probe $target [arrival_ps $probe slow] \
    $target_fast [arrival_ps $probe fast] [$net getName]]
}
close $report
puts "post_cts: top registers' mean clock arrival [dict get $top_mean slow] ps slow, [dict get $top_mean fast] ps fast"

# REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read again now that
# the tree is built. ORFS has unset SDC_FILE by this stage.
source $::env(LATENCY_MONITOR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
