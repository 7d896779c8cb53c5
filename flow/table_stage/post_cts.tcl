# Port budgets count from the tree's mean arrival, so the constraints are read again now that
# the tree is built. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(TABLE_STAGE_SDC)

# MACRO CLOCK PINS
# Each macro is clocked from the nearest leaf net of the clock gates' tree through a chain of
# buffers beside its clock pins, one stage longer until it is no longer early against the flops'
# mean arrival at the slow corner. The commit path into the macros' write pins has its budget
# from that mean, and sign-off holds registers on port paths near it. Fed one level up the tree,
# the macros were 84 ps early and commit missed; fed from the ungated flops' tree, they were
# 70 ps late, behind the tree builder's balancing chain.
set block [ord::get_db_block]

proc clock_tree_cell {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

# Nets of the ungated tree below each root, with the buffers that drive them.
set leaves {}
foreach root [lsort -unique [lmap pin $::macro_clock_pins {lindex $pin 2}]] {
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]]} {
        incr sinks
      } elseif {[clock_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks && $driver ne "NULL"} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf of the register tree found for the macros"
}

set index 0
foreach inst_name [lsort -unique [lmap pin $::macro_clock_pins {lindex $pin 0}]] {
  set macro [$block findInst $inst_name]
  set pins [lsearch -all -inline -exact -index 0 $::macro_clock_pins $inst_name]
  lassign [[$macro findITerm [lindex $pins 0 1]] getAvgXY] found pin_x pin_y

  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] "macro_clkbuf_${index}_0"]
  set net [odb::dbNet_create $block "macro_clk_${index}_0"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm [lindex $pin 1]] connect $net
  }
  [$driver findITerm A] connect [lindex $best 0]

  # The buffers stand 4 um inward of the macro's pins. Left at the pins, they were legalized to
  # the row ends beside the macro, where the macro's own current already drops the supply, and
  # that was the partition's worst drop (0.59%).
  set macro_box [$macro getBBox]
  set inward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -4000 : 4000}]
  set pin_x [expr {$pin_x + $inward}]
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED

  set probe [lindex [get_pins -of_objects [get_nets macro_clk_${index}_0] -filter "direction==input"] 0]
  set stages 1
  while 1 {
    estimate_parasitics -placement
    set means [lindex [::clock_arrival::measure core_clk] 2]
    set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
    set mean [dict get $means $corner]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$probe vertices] 0] rise] core_clk $corner]
    if {$arrival >= $mean - 10e-12 || $stages == 6} break
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "macro_clkbuf_${index}_$stages"]
    set stage_net [odb::dbNet_create $block "macro_clk_${index}_$stages"]
    $stage_net setSigType CLOCK
    set input [$driver findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect $stage_net
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $stage_net
    $stage setLocation $pin_x $pin_y
    $stage setPlacementStatus PLACED
    set driver $stage
    incr stages
  }
  puts [format "post_cts: %s on %s through %d buffers, %.1f ps against a mean of %.1f ps" $inst_name \
    [[lindex $best 0] getName] $stages [expr {$arrival * 1e12}] [expr {$mean * 1e12}]]
  incr index
}
global_connect
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
