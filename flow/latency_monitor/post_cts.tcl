set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG TREE NETS
# The tree builder hangs up to 19 leaf buffers over 70 um on one buffer. The far inputs read 180 ps
# of slew at FF after placement and 400 ps after global route, with 130 ps of skew between
# neighbouring registers. Buffers every 40 um bring those inputs under 40 ps, before the chains
# below are timed.
repair_clock_nets -max_wire_length 40
estimate_parasitics -placement

set ::block [ord::get_db_block]
set block $::block
source $::env(TABLE_STAGE_INSERTION)

# Arrivals are read from the timer's paths, which exist only after a timing update.
proc arrival_ps {pin_name corner} {
  set pin [get_pins $pin_name]
  sta::worst_slack_cmd max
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
# Each held instance is clocked through a chain of buffers from a tree net, one buffer for
# every 60 um of the way from the net's driver to a point beside its pins. The start is the net whose arrival,
# plus about 30 ps a stage, lands latest without passing the instance's target. After each round
# of timing a chain that came out late starts again from an earlier net, with the error of the
# estimate taken in, and one that came out early gets another stage beside its pins.
set ::chain_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::new_cells 0
set ::stage_ps 30.0
set ::stage_um 60.0

proc add_buffer {x y input_net} {
  set name "clock_hang_[incr ::new_cells]"
  set buffer [odb::dbInst_create $::block $::chain_buffer $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_clk"]
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $input_net
  return $buffer
}

proc build_chain {start_net start_x start_y x y pins} {
  set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
  set stages [expr {max(1, int(ceil($length / ($::stage_um * 1000))))}]
  set run [expr {abs($x - $start_x)}]
  set net $start_net
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * ($stage - 1) / double($stages)}]
    if {$along <= $run} {
      set point_x [expr {$start_x + ($x > $start_x ? $along : -$along)}]
      set point_y $start_y
    } else {
      set point_x $x
      set point_y [expr {$start_y + ($y > $start_y ? 1 : -1) * ($along - $run)}]
    }
    set buffer [add_buffer $point_x $point_y $net]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  foreach pin $pins {
    $pin connect $net
  }
  return [list $buffers $net]
}

proc remove_chain {buffers pins} {
  foreach pin $pins {
    $pin disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc choose_start {candidates x y target} {
  set best ""
  set earliest ""
  foreach candidate $candidates {
    lassign $candidate net arrival start_x start_y
    set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
    set stages [expr {max(1, int(ceil($length / ($::stage_um * 1000))))}]
    set predicted [expr {$arrival + $stages * $::stage_ps}]
    set entry [list $predicted $net $start_x $start_y]
    if {$predicted <= $target && ($best eq "" || $predicted > [lindex $best 0])} {
      set best $entry
    }
    if {$earliest eq "" || $predicted < [lindex $earliest 0]} {
      set earliest $entry
    }
  }
  return [expr {$best eq "" ? $earliest : $best}]
}

set held [dict create]
foreach entry $::held_clock_pins {
  lassign $entry inst_name pin master
  set inst [$block findInst $inst_name]
  dict lappend held $inst_name [$inst findITerm $pin]
}

# PARTITION CHAINS
# The partitions' own trees take their insertion delay, so their pins are due that much before
# the top's mean, and the far ones lie 300 um from the clock port. Their chains start at the
# port net, ahead of the top's tree.
set port_net [[$block findBTerm clk] getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set hung {}
foreach inst_name [lsort -dictionary [dict keys $held]] {
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "table_stage"} continue
  set pins [dict get $held $inst_name]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + 2000}]
  lassign [build_chain $port_net $port_x $port_y $x $y $pins] buffers last
  lappend hung [dict create probe "$inst_name/clk" pins $pins x $x y $y buffers $buffers net $last \
    added 0 restarts 0 partition 1]
}

# ROOT DELAY
# Where the latest partition pin comes later than the top's mean less the partition's insertion
# delay, stages go in between the port and the top's tree, so that the top's registers wait for
# the partitions. Skew among the top's registers stays as built.
estimate_parasitics -placement
set latest 0.0
foreach entry $hung {
  set latest [expr {max($latest, [arrival_ps [dict get $entry probe] slow])}]
}
set root_location [[[lindex $root_loads 0] getInst] getLocation]
set delay_stages 0
while {[mean_clock_arrival core_clk slow] < $latest + [dict get $::table_stage_insertion slow] - 5.0
       && $delay_stages < 12} {
  set buffer [add_buffer [lindex $root_location 0] [lindex $root_location 1] $port_net]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $output
  }
  set root_loads [list [$buffer findITerm A]]
  incr delay_stages
  estimate_parasitics -placement
}
set top_mean [dict create]
foreach corner {slow fast} {
  dict set top_mean $corner [mean_clock_arrival core_clk $corner]
}
puts "post_cts: $delay_stages delay stages at the root, latest partition pin [format %.1f $latest] ps"

# MACROS
# On the register tree at the registers' mean arrival, from the tree net that chooses best.
set candidates {}
foreach entry $::tree_nets {
  lassign $entry net driver
  lassign [[$block findInst [lindex [split $driver /] 0]] getLocation] start_x start_y
  lappend candidates [list $net [arrival_ps $driver slow] $start_x $start_y]
}
set updated {}
foreach entry $hung {
  dict set entry target [expr {[dict get $top_mean slow] - [dict get $::table_stage_insertion slow]}]
  dict set entry predicted [dict get $entry target]
  dict set entry correction 0.0
  lappend updated $entry
}
set hung $updated
foreach inst_name [lsort -dictionary [dict keys $held]] {
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "table_stage"} continue
  set pins [dict get $held $inst_name]
  set probe "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"
  set box [[lindex $pins 0] getBBox]
  set x [expr {[$box xMin] - 3000}]
  set y [$box yMin]
  set target [dict get $top_mean slow]
  lassign [choose_start $candidates $x $y $target] predicted net start_x start_y
  lassign [build_chain $net $start_x $start_y $x $y $pins] buffers last
  lappend hung [dict create probe $probe pins $pins target $target x $x y $y predicted $predicted \
    correction 0.0 buffers $buffers net $last added 0 restarts 0 partition 0]
}

# ROUNDS
# A macro chain that came out late starts again from an earlier net, and any chain that came out
# early gets another stage beside its pins.
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set changed 0
  set updated {}
  foreach entry $hung {
    set target [dict get $entry target]
    set measured [arrival_ps [dict get $entry probe] slow]
    if {!([dict get $entry partition]) && $measured > $target + 10.0 && [dict get $entry restarts] < 3
        && [dict get $entry added] == 0} {
      set correction [expr {[dict get $entry correction] + $measured - [dict get $entry predicted]}]
      remove_chain [dict get $entry buffers] [dict get $entry pins]
      lassign [choose_start $candidates [dict get $entry x] [dict get $entry y] [expr {$target - $correction}]] \
        predicted net start_x start_y
      lassign [build_chain $net $start_x $start_y [dict get $entry x] [dict get $entry y] [dict get $entry pins]] \
        buffers last
      dict set entry predicted [expr {$predicted + $correction}]
      dict set entry correction $correction
      dict set entry buffers $buffers
      dict set entry net $last
      dict incr entry restarts
      incr changed
    } elseif {$measured < $target - 8.0 && [dict get $entry added] < 20} {
      set buffer [add_buffer [dict get $entry x] [dict get $entry y] [dict get $entry net]]
      foreach pin [dict get $entry pins] {
        $pin disconnect
        $pin connect [[$buffer findITerm Y] getNet]
      }
      dict lappend entry buffers $buffer
      dict set entry net [[$buffer findITerm Y] getNet]
      dict incr entry added
      incr changed
    }
    lappend updated $entry
  }
  set hung $updated
  puts "post_cts: round $round changed $changed clock pins"
  if {!$changed} break
}

set report [open $::env(REPORTS_DIR)/clock_pins.txt w]
puts $report "pin\ttarget slow\tslow\tfast\tbuffers\trestarts"
foreach entry $hung {
  set probe [dict get $entry probe]
  puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%d" $probe [dict get $entry target] [arrival_ps $probe slow] \
    [arrival_ps $probe fast] [llength [dict get $entry buffers]] [dict get $entry restarts]]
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
