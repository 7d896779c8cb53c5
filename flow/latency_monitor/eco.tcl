# Timing ECO on a routed top, from sign-off's parasitics. Run in a session of its own with the
# corners' libraries read (ECO_LIBS_SLOW, ECO_LIBS_FAST), then write the database and the GDS
# again through the flow's final stage.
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
set stranded 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < 100.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_net [$iterm getNet]
  set leaf {}
  foreach candidate [$leaf_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf [$candidate getInst]
    }
  }
  if {$leaf eq {} || [$leaf findITerm A] eq "NULL"} {
    puts "eco: [get_full_name $pin] reads [format %.1f $slew] ps of clock slew and has no leaf buffer to copy"
    continue
  }
  set name eco_clock_leaf_$stranded
  set copy [odb::dbInst_create $block $clock_buffer $name]
  $copy setLocation {*}[[$iterm getInst] getLocation]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend rerouted $leaf_net
  puts "eco: [get_full_name $pin] read [format %.1f $slew] ps of clock slew on [$leaf_net getName], now on $name"
  incr stranded
}
puts "eco: $stranded stranded clock pins"

repair_design -slew_margin 10 -verbose

# PARTITION INPUTS
# The repair above has no routed parasitics (EST-0027), and the probe and configuration buses
# run along the partition row from one driver to all four partitions, so the far pins read slow
# edges. Where a partition pin reads over 90% of the limit, the loads on its side of the driver
# that lie more than 40 um from it get a buffer of their own, placed halfway out to the farthest.
set split_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set slow_nets {}
foreach stage [get_cells -filter "ref_name == table_stage"] {
  foreach pin [get_pins -of_objects $stage -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 288.0} {
      dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set split 0
dict for {net_name slow_pins} $slow_nets {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "eco: $net_name reads a slow edge at a partition and has no driver pin to split from"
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
    if {![llength $far]} continue
    set location [list [expr {($driver_x + [lindex $farthest 0]) / 2}] [expr {($driver_y + [lindex $farthest 1]) / 2}]]
    set name eco_split_$split
    insert_buffer -buffer_cell $split_cell -load_pins $far -location $location -buffer_name $name -net_name ${name}_net
    incr split
  }
}
puts "eco: [dict size $slow_nets] nets slow at a partition pin, $split buffers split them"
repair_timing -setup_margin 5 -hold_margin 10 -verbose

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
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_TARGET)
