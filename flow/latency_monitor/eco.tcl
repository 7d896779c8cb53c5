# Timing ECO on a routed top, from sign-off's parasitics. Run in a session of its own with the
# corners' libraries read (ECO_LIBS_SLOW, ECO_LIBS_FAST), then write the database and the GDS
# again through the flow's final stage.
set ::eco_folder [file dirname [file normalize [info script]]]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE)
# The flow's list of barred cells. Without it the repair took HB1xp67 as a repeater, and its
# wires broke the slew and capacitance limits once routed.
set_dont_use $::env(ECO_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1

# Parasitics come before the constraints, as in sign-off: the port budgets count from the mean
# clock arrival at the time the SDC is read, and without parasitics that mean came 6 ps off and
# hid three hold misses at the sample_ready port.
foreach corner {slow fast} spef {SS FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$spef.spef
}
read_sdc $::env(LATENCY_MONITOR_SDC)

# REPAIR
# Unchanged cells are locked, so that only new and resized cells move in legalization.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# STRANDED CLOCK PINS
# Global route takes leaf nets on the signal layers, and one that runs past the macros through a
# crowded band can detour far, so that the register at its end reads hundreds of ps of clock
# slew. Such a register gets a copy of its leaf buffer beside it, fed from the leaf buffer's
# input net, which the router keeps on the clock layers.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set rerouted {}
proc leaf_buffer {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf [$candidate getInst]
      if {[$leaf findITerm A] ne "NULL"} {
        return $leaf
      }
    }
  }
  return {}
}
proc copy_leaf {leaf sinks x y prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set name ${prefix}_$index
  set copy [odb::dbInst_create $block $::clock_buffer $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $name
}
set stranded 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < 100.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_net [$iterm getNet]
  set leaf [leaf_buffer $leaf_net]
  if {$leaf eq {}} {
    puts "eco: [get_full_name $pin] reads [format %.1f $slew] ps of clock slew and has no leaf buffer to copy"
    continue
  }
  set name [copy_leaf $leaf [list $iterm] {*}[[$iterm getInst] getLocation] eco_clock_leaf]
  lappend rerouted $leaf_net
  puts "eco: [get_full_name $pin] read [format %.1f $slew] ps of clock slew on [$leaf_net getName], now on $name"
  incr stranded
}
puts "eco: $stranded stranded clock pins"

# CLOCK LEAVES
# Sign-off holds clock slew to 60 ps at TT, about 65 ps at SS. A leaf net whose sinks read over
# 58 ps at SS gives its sinks beyond the median distance from the leaf buffer to a copy of the
# buffer at their centre.
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > 58.0} {
    dict set slow_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] 1
  }
}
foreach net_name [dict keys $slow_leaves] {
  set leaf_net [$block findNet $net_name]
  set leaf [leaf_buffer $leaf_net]
  if {$leaf eq {}} {
    puts "eco: leaf net $net_name reads over 58 ps of clock slew and has no leaf buffer to copy"
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm $x $y]
  }
  set sinks [lsort -real -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 2]
    incr sum_y [lindex $sink 3]
  }
  set name [copy_leaf $leaf [lmap sink $far {lindex $sink 1}] \
    [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] eco_clock_split]
  lappend rerouted $leaf_net
  puts "eco: leaf net $net_name split, [llength $far] of [llength $sinks] sinks now on $name"
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# EARLY PORT REGISTERS
# Sign-off holds every port register's clock within 47.15 ps of the mean arrival (clocks, port
# skew), and the port budgets count from that mean. The post-tree step balances only the
# partitions' and macros' clock pins, so the tree builder's leaves clock some port registers
# early. In north's release 1.2 databases the sample FIFO's registers sat 15 to 50 ps before the
# mean at SS, four of them beyond the port skew limit, and sample_ready reached them with 0 to
# 15 ps of setup to spare while their own outputs had 60 ps or more. Port registers are the ends
# of paths from the data inputs and the starts of paths to the outputs. One more than 40 ps
# before the mean at SS, where the spread is widest, or more than 15 ps before it with under
# 20 ps of setup slack at its data input, goes onto a buffer of its own on its leaf net, one for
# each leaf a round, while the paths that it launches keep 60 ps of setup slack. A register
# so delayed comes out near the mean, so a later round does not delay it again.
set mean_slow [mean_clock_arrival core_clk slow]
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e30] {
  lappend port_registers [get_cells -of_objects [get_property $path_end endpoint]]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e30] {
  lappend port_registers [get_cells -of_objects [get_property $path_end startpoint]]
}
proc worst_setup {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set early [dict create]
# The delay is a regular-Vt buffer, slower at SS than at FF as the tree's spread is. A leaf's
# group of more than four registers gets a strong one, whose edge stays near the tree's.
set small_delay [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]
set large_delay [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
foreach name [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} continue
  set found [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![dict exists $found core_clk slow]} continue
  set offset [expr {[dict get $found core_clk slow] * 1e12 - $mean_slow}]
  set capture [worst_setup [get_pins -quiet $name/D]]
  if {!($offset < -40.0 || ($offset < -15.0 && $capture < 20.0))} continue
  set launch [worst_setup [get_pins -quiet $name/Q*]]
  set figures "clocked [format %.1f $offset] ps from the mean at SS, setup slack [format %.1f $capture] ps at its input and [format %.1f $launch] ps at its output"
  if {$launch < 60.0} {
    puts "eco: port register $name kept, $figures"
    continue
  }
  dict lappend early [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  puts "eco: port register $name $figures"
}
set delayed 0
dict for {leaf_name pins} $early {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  # insert_buffer appends a number to the names that it is given.
  set leaf_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set delay_cell [expr {[llength $pins] > 4 ? $large_delay : $small_delay}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins $pins \
    -buffer_name eco_clock_delay -net_name eco_clock_delay_net \
    -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]]]
  set name [$buffer getName]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend rerouted $leaf_net
  puts "eco: [llength $pins] port registers on $leaf_name now behind $name"
  incr delayed
}
puts "eco: $delayed clock delay buffers at early port registers"

repair_design -slew_margin 10 -verbose

# SLOW DATA PINS
# The repair above has no routed parasitics (EST-0027), and the probe and configuration buses
# run along the partition row from one driver to all four partitions, so the far pins read slow
# edges. Where a data pin reads over 90% of the limit, the loads on its side of the driver that
# lie more than 40 um from it get a buffer of their own, placed halfway out to the farthest.
set split_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set slow_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || max($rise, $fall) <= 288.0} continue
  set db_net [[sta::sta_to_db_pin $pin] getNet]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
  dict lappend slow_nets [get_nets -of_objects $pin] $pin
}
set split 0
dict for {net slow_pins} $slow_nets {
  set net_name [get_full_name $net]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "eco: $net_name reads a slow edge and has no driver pin to split from"
    continue
  }
  lassign [pin_xy $driver] driver_x driver_y
  set sides {}
  foreach pin $slow_pins {
    dict set sides [expr {[lindex [pin_xy $pin] 0] < $driver_x ? "west" : "east"}] 1
  }
  foreach side [dict keys $sides] {
    set far {}
    set reach 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_xy $load] x y
      if {($side eq "west") != ($x < $driver_x)} continue
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= 40.0} continue
      lappend far $load
      if {$distance > $reach} {
        set reach $distance
        set farthest [list $x $y]
      }
    }
    if {![llength $far]} {
      puts "eco: $net_name reads a slow edge within 40 um of its driver, left to the next round"
      continue
    }
    set location [list [expr {($driver_x + [lindex $farthest 0]) / 2}] [expr {($driver_y + [lindex $farthest 1]) / 2}]]
    set name eco_split_$split
    insert_buffer -buffer_cell $split_cell -load_pins $far -location $location -buffer_name $name -net_name ${name}_net
    incr split
  }
}
puts "eco: [dict size $slow_nets] nets with a slow data pin, $split buffers split them"

# The repair estimates from the global routes, which the incremental session holds only in part
# on nets that an earlier round routed again. Buffer removal crashed there (a segmentation fault
# in base), and another move stopped with RSZ-0074 on net367 in north. Buffer removal is left
# out, and a stop is reported and the round goes on with the repairs made so far.
if {[catch {repair_timing -setup_margin 5 -hold_margin 10 -skip_buffer_removal -verbose} message]} {
  puts "eco: repair_timing stopped: $message"
}

# HOLD LEFTOVERS
# repair_timing can leave hold misses behind an input port whose setup has room (RSZ-0064). Each
# such pin gets a buffer in front of it, a round at a time, while its setup keeps 45 ps.
set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set hold_added 0
for {set round 0} {$round < 6} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend pins [get_property $path_end endpoint]
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    if {$setup < 45.0} {
      puts "eco: hold miss at [get_full_name $pin] kept, setup slack [format %.1f $setup] ps"
      continue
    }
    set name eco_hold_$hold_added
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
    incr hold_added
  }
}
puts "eco: $hold_added hold buffers in front of their pins, hold now [format %.1f [worst_slack -min]] ps"

# HOLD AT PARTITION INPUTS
# The partition's views read hold at FF better than flat timing by up to the specification's
# margin for each pin group (Timing budgets), so a partition input keeps that margin here. A pin
# short of it gets a buffer in front, a round at a time, while its setup keeps 45 ps.
set input_margins {commit 9 probe_* 5 cfg_* 3 rst_n 3 scan_in* 6 scan_en 6}
set margin_added 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  dict for {pattern margin} $input_margins {
    foreach pin [get_pins -quiet u_stage*/$pattern] {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    if {$setup < 45.0} {
      puts "eco: partition input [get_full_name $pin] kept under its hold margin, setup slack [format %.1f $setup] ps"
      continue
    }
    set name eco_margin_$margin_added
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
    incr margin_added
  }
}
puts "eco: $margin_added hold buffers at partition inputs short of their margin"

# Resized cells stay free, or they overlap their locked neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net $rerouted {
  dict set changed [$net getName] $net
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental

# The route runs in sessions of its own (eco_route.tcl), from this database.
write_db $::env(ECO_PREROUTE)
