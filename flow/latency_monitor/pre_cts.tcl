set_wire_rc -clock -layer M5

# HELD CLOCK PINS
# The tree builder would put the macros and the partitions on a macro tree of their own, which
# clocked the macros early and the partitions late. Their clock pins leave the net now and are
# hung on the built tree by post_cts.tcl.
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    fakeregfile_128x64 { set pins {rclk wclk} }
    table_stage { set pins {clk} }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin is not connected"
    }
    lappend ::held_clock_pins [list [$inst getName] $pin $master [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::held_clock_pins] macro and partition clock pins held off the tree"

# CLOCK GATES
# Synthesis leaves ICGx1, and ICG* is barred from sizing, so the gates are swapped here as in the
# partition.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}

# CLOCK TRUNK
# Built from the floorplan's plan (trunk_plan.tcl): a root buffer beside clk, a buffer beside
# each of the first three partition pins, a drop buffer beside every partition pin, and the
# register tree's sub-roots on the trunk. The tree builder then grows trees below the sub-roots
# only, so the trunk keeps its buffers and the registers share it up to their branch points.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set property [odb::dbStringProperty_find $block clock_trunk]
if {$property eq "NULL"} {
  error "pre_cts: the floorplan left no clock_trunk plan"
}
set ::trunk_plan [$property getValue]
set ::trunk_cells {}
set ::trunk_nets {}

proc trunk_buffer {name x y input_net {master BUFx12f_ASAP7_75t_SL}} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $buffer setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] "${name}_clk"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  lappend ::trunk_cells $buffer
  return $output
}

set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Port registers start paths from the inputs or end paths to the outputs. They get sub-roots of
# their own, so that their groups are balanced to the mean like the rest.
set port_registers [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e30] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e30] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}

set row_y [dict get $::trunk_plan row_y]
set root_net [trunk_buffer clock_trunk_root [dict get $::trunk_plan root_x] [dict get $::trunk_plan root_y] $port_net]
foreach iterm $sinks {
  $iterm disconnect
}
lappend ::trunk_nets $root_net
# A partition's stretch taps the trunk net that arrives at the trunk buffer beside its pin, and
# the far partition's the end of the last segment.
set trunk_net $root_net
set ::trunk_taps {}
foreach x [dict get $::trunk_plan buffer_x] index {0 1 2} {
  lappend ::trunk_taps $trunk_net
  set trunk_net [trunk_buffer clock_trunk_$index $x $row_y $trunk_net]
  lappend ::trunk_nets $trunk_net
}
lappend ::trunk_taps $trunk_net

# TAPS
# Every branch but the far drop leaves the trunk through a BUFx2, so that the trunk's loads stay
# as they are while delay buffers go in behind the taps. Swapping a BUFx12f input on the trunk for
# a BUFx2 one moved the far pin 10 ps earlier.
proc trunk_tap {name x y tap} {
  return [trunk_buffer clock_tap_$name $x $y $tap BUFx2_ASAP7_75t_SL]
}

# DROPS
# The drops stay empty until the tree is built; post_cts.tcl joins the partitions' pins to them.
set ::drops {}
foreach stage [dict get $::trunk_plan stages] x [dict get $::trunk_plan drop_x] tap $::trunk_taps {
  if {$stage ne [lindex [dict get $::trunk_plan stages] end]} {
    set tap [trunk_tap $stage $x [expr {$row_y + 0.27}] $tap]
  }
  set net [trunk_buffer clock_drop_$stage $x [expr {$row_y + 0.27}] $tap]
  lappend ::drops [list $stage $net [lindex $::trunk_cells end]]
}

# SUB-ROOTS
# Each register joins the region of the partition pin nearest in x, and a port register the
# port group of that region. A group's sub-root stands on the trunk's row below its sinks'
# centre, so that the trunk carries no long stubs.
set pin_x [dict get $::trunk_plan pin_x]
set groups [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set region 0
  set nearest 1e9
  foreach candidate $pin_x index {0 1 2 3} {
    if {abs($x - $candidate) < $nearest} {
      set nearest [expr {abs($x - $candidate)}]
      set region $index
    }
  }
  set kind [expr {[dict exists $port_registers [$inst getName]] ? "port" : "core"}]
  dict lappend groups "${kind}_$region" $iterm
}
set ::subroots {}
set clock_nets {}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set region [lindex [split $group _] 1]
  set tap [lindex $::trunk_taps $region]
  set x [expr {$sum_x / [llength $members] / $dbu}]
  set tap [trunk_tap $group $x [expr {$row_y + 0.54}] $tap]
  set net [trunk_buffer clock_subroot_$group $x [expr {$row_y + 0.54}] $tap]
  foreach iterm $members {
    $iterm connect $net
  }
  lappend ::subroots [list $group [lindex $::trunk_cells end] $tap $members]
  lappend clock_nets [$net getName]
  puts "pre_cts: sub-root $group, [llength $members] sinks, at x [format %.1f $x] um"
}

# Gated leaves get trees only if they are named too.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
# The tree builder splits the names at spaces and reads them literally, escapes included.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"

# The trunk is routed at double spacing. At double width too, the release run of 41305fc broke
# the kit's M4 and M5 width and bend rules (M4.W.3, M4.W.5, M5.AUX.3) where the router jogged it.
create_ndr -name clock_trunk -spacing *2
foreach net $::trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}
puts "pre_cts: trunk of [llength $::trunk_nets] nets, [llength $::drops] drops, [llength $::subroots] sub-roots"
