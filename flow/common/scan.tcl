# HELPERS
proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc scan_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc scan_is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# The net that an input port's loads sit on, behind the port buffer if there is one.
proc scan_input_net {block port_name} {
  set net [scan_port_net $block $port_name]
  set loads [scan_net_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set buffer_output [[lindex $loads 0] getInst]
    foreach iterm [$buffer_output getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc scan_iterm_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_move_iterm {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Nets of the enable's buffer tree. Timing-driven global placement buffers the enable before the
# stitch runs; an SE pin anywhere on that tree stays where it is, since moving it back to the
# root left the tree's buffers driving nothing.
proc scan_buffer_tree {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [scan_net_loads $current] {
      set inst [$iterm getInst]
      if {![scan_is_buffer $inst]} continue
      set output [scan_buffer_pin $inst out]
      set next [$output getNet]
      if {$next ne "NULL" && $next ni $nets} {
        lappend nets $next
        lappend pending $next
      }
    }
  }
  return $nets
}

proc scan_connect_enable {iterm enable_nets} {
  if {[$iterm getNet] ni $enable_nets} {
    scan_move_iterm $iterm [lindex $enable_nets 0]
  }
}

# Tie cells left without loads by a reconnection.
proc scan_remove_idle_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![scan_is_tie $inst]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && ([llength [scan_net_loads $net]] || [llength [$net getBTerms]])} {
        set busy 1
      }
    }
    if {!$busy} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# FLOP SWAP
# Replaces every DFFHQNx<n> by SDFHx<n> of the same flavour and ties its SE to the scan enable.
# Flops with an asynchronous set or reset (DFFASRHQN) have no scan twin and stay.
proc scan_swap_flops {scan_enable {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_input_net $block $scan_enable]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} continue
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue

    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_$flavour for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }

  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      incr plain
    }
  }
  puts "scan: $swapped flops swapped for scan flops, $plain sequential cells left without scan"
  return $swapped
}

# CHAIN STITCH
proc scan_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A name for a new cell or net after a port. The port's bus brackets are left out, since the
# extracted parasitics of a flat name with brackets were not matched to the net.
proc scan_port_stem {port_name} {
  return [string map {[ _ ] {}} $port_name]
}

proc scan_new_buffer {block name master_name x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$buffer eq "NULL"} {
    error "scan: cannot create buffer $name"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_buffer_pin {buffer direction} {
  foreach iterm [$buffer getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "scan: [$buffer getName] has no $direction pin"
}

# The net that feeds a chain's first flop. An input port that drove nothing gets a buffer of
# its own, as every other port has.
proc scan_chain_input {block port_name buffer_master} {
  set net [scan_input_net $block $port_name]
  if {[llength [scan_net_loads $net]] || ![llength [$net getBTerms]]} {
    return $net
  }
  set box [[$block findBTerm $port_name] getBBox]
  set buffer [scan_new_buffer $block "[scan_port_stem $port_name]_buffer" $buffer_master [$box xMin] [$box yMin]]
  [scan_buffer_pin $buffer in] connect $net
  set chain_net [odb::dbNet_create $block "[scan_port_stem $port_name]_chain"]
  [scan_buffer_pin $buffer out] connect $chain_net
  return $chain_net
}

# Drives the scan output port from the chain's last flop, through the port buffer where the flow
# has put one, else through a new buffer beside the port.
proc scan_chain_output {block port_name chain_net buffer_master} {
  set port_net [scan_port_net $block $port_name]
  set drivers [scan_net_drivers $port_net]
  if {[llength $drivers] == 1 && [scan_is_buffer [[lindex $drivers 0] getInst]]} {
    scan_move_iterm [scan_buffer_pin [[lindex $drivers 0] getInst] in] $chain_net
    return
  }
  foreach driver $drivers {
    $driver disconnect
  }
  set box [[$block findBTerm $port_name] getBBox]
  set buffer [scan_new_buffer $block "[scan_port_stem $port_name]_buffer" $buffer_master [$box xMin] [$box yMin]]
  [scan_buffer_pin $buffer in] connect $chain_net
  [scan_buffer_pin $buffer out] connect $port_net
}

# Scan flops whose D pin an input port drives, through the port buffer if there is one.
proc scan_port_registers {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![scan_matches_name [$bterm getName] $patterns]} continue
    foreach iterm [scan_net_loads [scan_input_net $block [$bterm getName]]] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  return [lsort -unique $found]
}

proc scan_matches_name {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Orders a strip of flops (instance, x, y) for one chain or segment that starts and ends near the
# south edge: north through the west half and back south through the east half.
proc scan_strip_order {strip not_last chain} {
  set strip [lsort -integer -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lmap flop [concat $north $south] {lindex $flop 0}]

  # A chain or segment must not end on a synchronizer's first stage.
  if {[scan_matches [lindex $order end] $not_last]} {
    for {set keep [expr {[llength $order] - 2}]} {$keep >= 0} {incr keep -1} {
      if {![scan_matches [lindex $order $keep] $not_last]} break
    }
    if {$keep < 0} {
      error "scan: chain $chain has no flop that may end it"
    }
    set flop [lindex $order $keep]
    set order [lreplace $order $keep $keep]
    lappend order $flop
  }
  return $order
}

# Threads the flops of order from net previous, and returns the net of the last flop's QN.
proc scan_link {block order previous enable_nets} {
  foreach flop $order {
    scan_move_iterm [$flop findITerm SI] $previous
    scan_connect_enable [$flop findITerm SE] $enable_nets
    set previous [scan_iterm_net $block [$flop findITerm QN]]
  }
  return $previous
}

# SDFHx* has only QN, so every flop of a chain inverts. What leaves scan_out[k] is what entered
# scan_in[k], inverted once for each flop of the chain, so inverted when the chain is odd in
# length. The report file gives each chain's length and parity.
#
# Splits the placed scan flops into one vertical strip per chain, in the order of the chains'
# scan_in pins from west to east. Each chain runs north through the west half of its strip and
# back south through the east half, so that it starts and ends near the south edge.
#
# Each entry of segments {chain pin flops inverted first} puts a segment of the level's own flops
# between a partition's scan output pin and scan_out[chain], behind that partition chain (flops
# long, starting on flop first). The segments are sized so that every chain is within one flop
# of the mean, and each takes the flops nearest its pin in x. A segment ends on one of tails,
# flops that already take an input port, so that no other flop of the level joins the registers
# at its ports. The report then gives each chain's segment and partition chain as well.
proc scan_stitch {chains scan_enable scan_in scan_out report_file {not_last {}} {buffer_master BUFx2_ASAP7_75t_R}
                  {segments {}} {tails {}}} {
  set block [ord::get_db_block]
  set enable_nets [scan_buffer_tree [scan_input_net $block $scan_enable]]

  set flops {}
  set tail_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
      }
      lassign [$inst getLocation] x y
      if {[$inst getName] in $tails} {
        lappend tail_flops [list $inst $x $y]
      } else {
        lappend flops [list $inst $x $y]
      }
    }
  }
  if {[llength $tail_flops] < [llength $segments]} {
    error "scan: [llength $tail_flops] flops to end [llength $segments] segments"
  }

  set ordered_chains {}
  foreach chain $chains {
    set bterm [$block findBTerm "$scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$block findBTerm "$scan_out\[$chain\]"] eq "NULL"} {
      error "scan: no scan ports for chain $chain"
    }
    lappend ordered_chains [list $chain [[$bterm getBBox] xMin]]
  }
  set ordered_chains [lsort -integer -index 1 $ordered_chains]
  set lines {}

  # SEGMENT LENGTHS
  # The chains with a segment take what is left of the remainder after the level's own chains.
  set partition_total 0
  foreach segment $segments {
    incr partition_total [lindex $segment 2]
  }
  set all_chains [expr {[llength $chains] + [llength $segments]}]
  set all_flops [expr {[llength $flops] + [llength $tail_flops] + $partition_total}]
  set mean [expr {$all_flops / $all_chains}]
  set longer [expr {max(0, $all_flops % $all_chains - [llength $chains])}]

  # SEGMENTS
  set ordered_segments {}
  foreach segment $segments {
    lassign $segment chain pin_name
    set pin [$block findITerm $pin_name]
    if {$pin eq "NULL"} {
      error "scan: no pin $pin_name"
    }
    lappend ordered_segments [concat $segment $pin [[$pin getBBox] xMin]]
  }
  set ordered_segments [lsort -integer -index 6 $ordered_segments]
  set tail_flops [lsort -integer -index 1 $tail_flops]
  set spare_tails [lrange $tail_flops [llength $segments] end]
  set tail_flops [lrange $tail_flops 0 [expr {[llength $segments] - 1}]]
  set flops [concat $flops $spare_tails]
  set index 0
  foreach segment $ordered_segments tail $tail_flops {
    lassign $segment chain pin_name partition_flops partition_inverted partition_first pin pin_x
    set length [expr {$mean + ($index < $longer) - $partition_flops}]
    incr index
    if {$length < 2} {
      error "scan: $pin_name has a chain of $partition_flops flops, too many for the mean of $mean"
    }
    set nearest [lsort -integer -index 3 [lmap flop $flops {
      list {*}$flop [expr {abs([lindex $flop 1] - $pin_x)}]
    }]]
    if {[llength $nearest] < $length - 1} {
      error "scan: too few scan flops for the segment of chain $chain"
    }
    set strip [lmap flop [lrange $nearest 0 [expr {$length - 2}]] {lrange $flop 0 2}]
    set flops [lmap flop [lrange $nearest [expr {$length - 1}] end] {lrange $flop 0 2}]
    set order [concat [scan_strip_order $strip {} $chain] [list [lindex $tail 0]]]
    if {[scan_matches [lindex $order end] $not_last]} {
      error "scan: chain $chain would end on [[lindex $order end] getName]"
    }

    # The port leaves the partition pin and is driven from the segment's last flop.
    set port "$scan_out\[$chain\]"
    set head [$pin getNet]
    if {$head eq "NULL"} {
      error "scan: $pin_name drives nothing"
    }
    if {$head eq [scan_port_net $block $port]} {
      $pin disconnect
      set head [odb::dbNet_create $block "[scan_port_stem $port]_partition"]
      $pin connect $head
    } else {
      set drivers [scan_net_drivers [scan_port_net $block $port]]
      if {[llength $drivers] != 1 || ![scan_is_buffer [[lindex $drivers 0] getInst]]
          || [[scan_buffer_pin [[lindex $drivers 0] getInst] in] getNet] ne $head} {
        error "scan: $port is not driven from $pin_name"
      }
    }
    scan_chain_output $block $port [scan_link $block $order $head $enable_nets] $buffer_master

    set segment_inverted [expr {$length % 2 ? "yes" : "no"}]
    set inverted [expr {($segment_inverted eq "yes") != ($partition_inverted eq "yes") ? "yes" : "no"}]
    set total [expr {$length + $partition_flops}]
    lappend lines [list $chain $total $inverted $partition_first [[lindex $order end] getName] \
                     $length $segment_inverted $pin_name $partition_flops $partition_inverted]
    puts "scan: chain $chain has $length flops behind $pin_name, $total in all, shift data out inverted: $inverted"
  }
  if {![llength $segments]} {
    set flops [concat $flops $tail_flops]
  }

  # OWN CHAINS
  set chain_count [llength $chains]
  if {[llength $flops] < 2 * $chain_count} {
    error "scan: [llength $flops] scan flops for $chain_count chains"
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set start 0
  set index 0
  foreach entry $ordered_chains {
    set chain [lindex $entry 0]
    incr index
    set end [expr {$total * $index / $chain_count}]
    set order [scan_strip_order [lrange $flops $start [expr {$end - 1}]] $not_last $chain]
    set start $end

    set previous [scan_chain_input $block "$scan_in\[$chain\]" $buffer_master]
    scan_chain_output $block "$scan_out\[$chain\]" [scan_link $block $order $previous $enable_nets] $buffer_master

    set inverted [expr {[llength $order] % 2 ? "yes" : "no"}]
    lappend lines [list $chain [llength $order] $inverted [[lindex $order 0] getName] [[lindex $order end] getName] \
                     [llength $order] $inverted - 0 no]
    puts "scan: chain $chain has [llength $order] flops, shift data out inverted: $inverted"
  }

  # REPORT
  set report [open $report_file w]
  set columns {chain flops inverted first last}
  if {[llength $segments]} {
    lappend columns top_flops top_inverted partition_pin partition_flops partition_inverted
  }
  puts $report [join $columns \t]
  foreach line [lsort -integer -index 0 $lines] {
    puts $report [join [lrange $line 0 [expr {[llength $columns] - 1}]] \t]
  }
  close $report

  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      scan_connect_enable [$inst findITerm SE] $enable_nets
      incr gates
    }
  }
  set ties [scan_remove_idle_ties $block]
  puts "scan: $gates clock gates on $scan_enable, $ties idle tie cells removed"
}
