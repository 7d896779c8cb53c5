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
set ::block [ord::get_db_block]
set block $::block
# The repair stops on a net that may not be buffered, so the trunk's long nets are kept out of
# it as special nets for its duration.
foreach net $::trunk_nets {
  $net setSpecial
}
repair_clock_nets -max_wire_length 40
foreach net $::trunk_nets {
  $net clearSpecial
}
estimate_parasitics -placement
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
# The register tree below the sub-roots, as {net driver} pairs, for the macros' chains.
proc tree_below {nets} {
  set found {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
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
  return $found
}

# Clock pins of the registers below a net, through the tree and its clock gates.
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[is_tree_cell $inst] || [string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

set subroot_nets {}
foreach entry $::subroots {
  lappend subroot_nets [[[lindex $entry 1] findITerm Y] getNet]
}
set ::tree_nets [tree_below $subroot_nets]
if {![llength $::tree_nets]} {
  error "post_cts: the sub-roots drive no tree"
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

# DROPS
set hung {}
foreach drop $::drops {
  lassign $drop stage net inst
  foreach pin [dict get $held $stage] {
    $pin connect $net
  }
}

# BALANCE
# Every partition pin is due the partitions' insertion delay before the top's mean, and the
# latest of them, at the far end of the trunk, sets that mean. Each sub-root's group and each
# near drop gets delay buffers ahead of it, beside it, until its arrival is within half a
# stage of its target. The first round adds one buffer everywhere to learn a stage's delay.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set ::delay_cells 0
proc delay_ahead {inst count} {
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_[incr ::delay_cells]"
    set buffer [odb::dbInst_create $::block $::delay_master_cell $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $input disconnect
  $input connect $net
}
set ::delay_master_cell $delay_master

set balance {}
foreach entry $::subroots {
  lassign $entry group inst
  lappend balance [dict create name $group inst $inst pins [registers_below [[$inst findITerm Y] getNet]] \
    offset 0.0 step 0.0 added 0]
}
foreach drop $::drops {
  lassign $drop stage net inst
  lappend balance [dict create name $stage inst $inst pins [list $stage/clk] \
    offset [dict get $::table_stage_insertion slow] step 0.0 added 0]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_ps $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A group's tree does not change while delay goes in ahead of it, so its mean is read once and
# then follows the sub-root's output.
estimate_parasitics -placement
set updated {}
foreach entry $balance {
  set probe "[[dict get $entry inst] getName]/Y"
  dict set entry probe $probe
  dict set entry offset [expr {[dict get $entry offset] + [mean_arrival [dict get $entry pins]] - [arrival_ps $probe slow]}]
  lappend updated $entry
}
set balance $updated
proc group_arrival {entry} {
  return [expr {[arrival_ps [dict get $entry probe] slow] + [dict get $entry offset]}]
}

set target 0.0
foreach entry $balance {
  set arrival [group_arrival $entry]
  puts [format "post_cts: %s arrives at %.1f ps at SS as built" [dict get $entry name] $arrival]
  set target [expr {max($target, $arrival)}]
}
puts "post_cts: balance target [format %.1f $target] ps at SS"
# Groups that arrive within 6 ps of the target as built take no delay.
set updated {}
foreach entry $balance {
  dict set entry fixed [expr {$target - [group_arrival $entry] <= 6.0}]
  lappend updated $entry
}
set balance $updated
for {set round 1} {$round <= 12} {incr round} {
  set changed 0
  set updated {}
  foreach entry $balance {
    set before [group_arrival $entry]
    dict set entry before $before
    dict set entry count 0
    set need [expr {$target - $before}]
    set step [dict get $entry step]
    if {[dict get $entry fixed]} {
      set count 0
    } elseif {$step == 0.0} {
      set count [expr {$need > 6.0 ? 1 : 0}]
    } else {
      set count [expr {$need > $step / 2.0 ? max(1, int(round($need / $step))) : 0}]
    }
    if {$count} {
      delay_ahead [dict get $entry inst] $count
      dict set entry count $count
      dict incr entry added $count
      incr changed
    }
    lappend updated $entry
  }
  if {!$changed} break
  estimate_parasitics -placement
  set balance {}
  foreach entry $updated {
    if {[dict get $entry count]} {
      set gain [expr {[group_arrival $entry] - [dict get $entry before]}]
      dict set entry step [expr {max(2.0, $gain / [dict get $entry count])}]
    }
    lappend balance $entry
  }
  puts "post_cts: balance round $round changed $changed groups"
}
set updated {}
foreach entry $balance {
  set final [mean_arrival [dict get $entry pins]]
  if {[string match u_stage* [dict get $entry name]]} {
    set final [expr {$final + [dict get $::table_stage_insertion slow]}]
  }
  dict set entry final $final
  puts [format "post_cts: %s %d delay buffers, arrival %.1f ps against %.1f" [dict get $entry name] \
    [dict get $entry added] $final $target]
  lappend updated $entry
}
set balance $updated
# Timing repair may not size the trunk, the drops or the delay buffers. Their supply pins are
# joined first, because global_connect skips a cell marked do not touch (ODB-0383), and the
# first release run of 41305fc failed sign-off's grid check on 168 such pins.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|drop|delay)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set top_mean [dict create]
foreach corner {slow fast} {
  dict set top_mean $corner [mean_clock_arrival core_clk $corner]
}

# MACROS
# On the register tree at the registers' mean arrival, from the tree net that chooses best.
set candidates {}
foreach entry $::tree_nets {
  lassign $entry net driver
  lassign [[$block findInst [lindex [split $driver /] 0]] getLocation] start_x start_y
  lappend candidates [list $net [arrival_ps $driver slow] $start_x $start_y]
}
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
    correction 0.0 buffers $buffers net $last added 0 restarts 0]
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
    if {$measured > $target + 10.0 && [dict get $entry restarts] < 3 && [dict get $entry added] == 0} {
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
puts $report "\ngroup\ttarget slow\tslow\tdelay buffers"
foreach entry $balance {
  puts $report [format "%s\t%.1f\t%.1f\t%d" [dict get $entry name] $target [dict get $entry final] [dict get $entry added]]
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
