# SPARE CELLS
# Each group holds what a small metal-only change needs. The flops are DFFASRHQN so that a
# change can have a set or a reset, and every gate is x1 or larger because the flow bars *xp*.
set ::spare_mix {
  dff   DFFASRHQNx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R     2
  nor2  NOR2x1_ASAP7_75t_R      2
  inv   INVx1_ASAP7_75t_R       2
  aoi21 AOI21x1_ASAP7_75t_R     1
  oai21 OAI21x1_ASAP7_75t_R     1
  xor2  XOR2x1_ASAP7_75t_R      1
  xnor2 XNOR2x1_ASAP7_75t_R     1
  buf   BUFx2_ASAP7_75t_R       1
}
set ::spare_tie_low TIELOx1_ASAP7_75t_R
set ::spare_tie_high TIEHIx1_ASAP7_75t_R

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the libraries"
  }
  return $master
}

proc spare_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nearest point of a list and its distance, in database units.
proc spare_nearest {point points} {
  set best -1
  set best_distance {}
  set index 0
  foreach other $points {
    set distance [spare_distance $point $other]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spare_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cluster centres of a set of points, each moved to the point of its cluster nearest the
# cluster's mean. A centre on a real register lies in a row, never on a macro.
proc spare_clusters {points count} {
  set count [expr {min($count, [llength $points])}]
  if {$count <= 0} {
    return {}
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members {}
    foreach point $points {
      dict lappend members [lindex [spare_nearest $point $centres] 0] $point
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      set cluster [expr {[dict exists $members $k] ? [dict get $members $k] : {}}]
      if {![llength $cluster]} {
        lappend moved [lindex $centres $k]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set mean [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
      lappend moved [lindex $cluster [lindex [spare_nearest $mean $cluster] 0]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

# Adds a centre at the register farthest from every centre until each register has one within
# reach (a greedy cover of the registers).
proc spare_cover {points centres reach} {
  set nearest {}
  foreach point $points {
    lappend nearest [lindex [spare_nearest $point $centres] 1]
  }
  set added {}
  while 1 {
    set worst -1
    set worst_distance -1
    set index 0
    foreach distance $nearest {
      if {$distance > $worst_distance} {
        set worst $index
        set worst_distance $distance
      }
      incr index
    }
    if {$worst_distance <= $reach} break
    set centre [lindex $points $worst]
    lappend added $centre
    set index 0
    foreach point $points distance $nearest {
      lset nearest $index [expr {min($distance, [spare_distance $point $centre])}]
      incr index
    }
  }

  # The greedy cover overlaps itself: a centre goes again when every register it serves has
  # another within reach, latest first.
  for {set k [expr {[llength $added] - 1}]} {$k >= 0} {incr k -1} {
    set centre [lindex $added $k]
    set others [concat $centres [lreplace $added $k $k]]
    set needed 0
    foreach point $points {
      if {[spare_distance $point $centre] <= $reach
          && [lindex [spare_nearest $point $others] 1] > $reach} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set added [lreplace $added $k $k]
    }
  }
  return $added
}

# The net takes a name of its own: Verilog keeps cells and wires in one namespace, and Yosys
# refuses a netlist where a tie cell and its net share a name.
proc spare_tie {block master name net_name} {
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $tie $net]
}

# One group at a point: the cells are laid out in two rows around it, and detailed placement
# legalizes them. Flop clocks and data are tied low, sets and resets high, every gate input low.
proc spare_group {block prefix x y} {
  set row_height [[spare_master $::spare_tie_low] getHeight]
  lassign [spare_tie $block [spare_master $::spare_tie_low] ${prefix}_tielo_0 ${prefix}_low_0] flop_low flop_low_net
  lassign [spare_tie $block [spare_master $::spare_tie_high] ${prefix}_tiehi_0 ${prefix}_high_0] flop_high flop_high_net
  lassign [spare_tie $block [spare_master $::spare_tie_low] ${prefix}_tielo_1 ${prefix}_low_1] gate_low gate_low_net
  set cells [list $flop_low $flop_high $gate_low]
  foreach {kind name count} $::spare_mix {
    set master [spare_master $name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "dff"} {
          $iterm connect [expr {$pin in {SETN RESETN} ? $flop_high_net : $flop_low_net}]
        } else {
          $iterm connect $gate_low_net
        }
      }
      lappend cells $inst
    }
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_x [expr {$x - $width / 4}]
  set row_y $y
  set cursor $row_x
  foreach inst $cells {
    if {$cursor - $row_x > $width / 2} {
      set cursor $row_x
      set row_y [expr {$y - $row_height}]
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  return $cells
}

proc spare_inside {point box} {
  lassign $point x y
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# PLACEMENT OF THE GROUPS
# hot: register name patterns where late changes usually fall, reach: the largest distance in um
# (Manhattan) from a register to its group at planning, share: the planned spare area as a
# fraction of the level's standard-cell area.
proc spare_cells {hot reach share report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set registers {}
  set hot_registers {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name]} {
      error "spares: $name exists before the spare step"
    }
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [spare_area $master]}]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {![$inst isPlaced]} {
      error "spares: register $name is not placed"
    }
    set point [spare_centre $inst]
    lappend registers $point
    if {[spare_matches $name $hot]} {
      lappend hot_registers $point
    }
  }
  if {![llength $registers] || ![llength $hot_registers]} {
    error "spares: [llength $registers] registers, [llength $hot_registers] of them in the hot groups"
  }

  set group_area [spare_area [spare_master $::spare_tie_high]]
  set group_area [expr {$group_area + 2 * [spare_area [spare_master $::spare_tie_low]]}]
  foreach {kind name count} $::spare_mix {
    set group_area [expr {$group_area + $count * [spare_area [spare_master $name]]}]
  }
  set planned [expr {max(1, round($share * $cell_area / $group_area))}]

  # Half the planned groups go to the hot registers, the rest where the cover needs them. If the
  # cover needs fewer, the hot share grows to the plan.
  set reach_dbu [expr {round($reach * $dbu)}]
  set hot_count [expr {max(1, $planned / 2)}]
  while 1 {
    set hot_points [spare_clusters $hot_registers $hot_count]
    set cover_points [spare_cover $registers $hot_points $reach_dbu]
    set wanted [expr {$planned - [llength $cover_points]}]
    if {$wanted <= $hot_count || $hot_count >= [llength $hot_registers]} break
    set hot_count $wanted
  }

  # A group point must lie in the core and off every macro. Global placement leaves some cells
  # over a macro's edge, so a point there moves out across the nearest edge by two rows.
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set margin [expr {2 * [[spare_master $::spare_tie_low] getHeight]}]
  set moved {}
  foreach point [concat $hot_points $cover_points] {
    lassign $point x y
    foreach box $macros {
      if {![spare_inside [list $x $y] $box]} continue
      set exits [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
      foreach exit [lsort -integer -index 0 $exits] {
        if {[spare_inside [lrange $exit 1 2] $core]} {
          lassign [lrange $exit 1 2] x y
          break
        }
      }
    }
    lappend moved [list $x $y]
  }
  set hot_points [lrange $moved 0 [expr {[llength $hot_points] - 1}]]
  set cover_points [lrange $moved [llength $hot_points] end]
  set points $moved
  foreach point $points {
    set blocked [expr {![spare_inside $point $core]}]
    foreach box $macros {
      if {[spare_inside $point $box]} {
        set blocked 1
      }
    }
    if {$blocked} {
      error [format "spares: no room for a group at (%.2f, %.2f) um" \
        [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
    }
  }

  set index 0
  set spares {}
  set group_names {}
  foreach point $points {
    set kind [expr {$index < [llength $hot_points] ? "hot" : "cover"}]
    set prefix spare_$index
    lappend group_names [list $prefix $kind $point]
    lappend spares {*}[spare_group $block $prefix {*}$point]
    incr index
  }

  # Supply pins are joined first, because global_connect skips a dont_touch cell. Gates, ties and
  # the gates' tie nets then stay as they are through every later repair. The flops and their tie
  # nets are left free, since a dont_touch flop stops the tree builder; no repair reaches them,
  # as nothing times them.
  global_connect
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName] pin [[$iterm getMTerm] getName] is on no supply net"
      }
    }
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    if {[string match *_tielo_1 [$inst getName]]} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
  }

  # REPORT
  set spare_area 0.0
  set counts {}
  foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [spare_area $master]}]
    dict incr counts [$master getName]
  }
  set ratio [expr {100.0 * $spare_area / $cell_area}]
  set farthest 0
  foreach register $registers {
    set farthest [expr {max($farthest, [lindex [spare_nearest $register $points] 1])}]
  }
  set out [open $report_file w]
  puts $out [format "spare groups   %d (%d hot, %d cover), planned %d" [llength $points] \
    [llength $hot_points] [llength $cover_points] $planned]
  puts $out [format "spare cells    %d, %.2f um2" [llength $spares] $spare_area]
  puts $out [format "cell area      %.2f um2 before the spares" $cell_area]
  puts $out [format "spare share    %.2f%%" $ratio]
  puts $out [format "registers      %d, %d hot" [llength $registers] [llength $hot_registers]]
  puts $out [format "farthest       %.2f um from a register to its nearest group point (Manhattan)" \
    [expr {double($farthest) / $dbu}]]
  puts $out "\nper group"
  foreach {kind name count} $::spare_mix {
    puts $out [format "  %-26s %d" $name $count]
  }
  puts $out [format "  %-26s %d" $::spare_tie_low 2]
  puts $out [format "  %-26s %d" $::spare_tie_high 1]
  puts $out "\nper level"
  foreach name [lsort [dict keys $counts]] {
    puts $out [format "  %-26s %d" $name [dict get $counts $name]]
  }
  puts $out "\ngroups"
  foreach group $group_names {
    lassign $group prefix kind point
    puts $out [format "  %-10s %-5s (%.2f, %.2f) um" $prefix $kind \
      [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
  }
  close $out
  puts [format "spares: %d groups, %d cells, %.2f um2, %.2f%% of %.1f um2, farthest register %.2f um" \
    [llength $points] [llength $spares] $spare_area $ratio $cell_area [expr {double($farthest) / $dbu}]]

  if {$ratio < 1.0 || $ratio > 2.5} {
    error [format "spares: %.2f%% of the standard-cell area, outside 1.0 to 2.5%%" $ratio]
  }
  if {$farthest > $reach_dbu} {
    error [format "spares: a register lies %.2f um from its nearest group" [expr {double($farthest) / $dbu}]]
  }
}
