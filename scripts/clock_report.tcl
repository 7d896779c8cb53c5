set errors 0

proc clock_error {text} {
  puts "CLOCK ERROR $::env(CLOCK_CORNER)/measure: $text"
  incr ::errors
}

proc stop_on_errors {} {
  if {$::errors} {
    puts "clock $::env(CLOCK_CORNER): $::errors errors, nothing measured"
    exit 2
  }
}

proc emit {args} {
  puts $::facts [join $args \t]
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# The rising edge's latency at a pin, midway between early and late, as sign-off takes it for
# the port budgets. Empty where the clock does not reach the pin upright.
proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $::clock_name]} {
    return ""
  }
  set corners [dict get $found $::clock_name]
  if {[dict size $corners] != 1} {
    clock_error "[get_full_name $pin] has [dict size $corners] timing corners"
    return ""
  }
  return [ps [lindex $corners 1]]
}

proc late_slews {pin} {
  set vertex [lindex [$pin vertices] 0]
  list [ps [$vertex slew rise max]] [ps [$vertex slew fall max]]
}

proc block_pin {pin} {
  expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

if {[catch {

  # INPUTS
  foreach name {CLOCK_CORNER CLOCK_ROLE CLOCK_MODE CLOCK_LIBS CLOCK_ODB CLOCK_SPEF CLOCK_SDC CLOCK_ROOT
                CLOCK_PARTITIONS CLOCK_NAME CLOCK_FACTS} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
      puts "CLOCK ERROR [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : {?}}]/measure: $name is not set"
      exit 2
    }
  }
  foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
    if {![file readable $file]} {
      clock_error "missing $file"
    }
  }
  stop_on_errors
  set partitions $::env(CLOCK_PARTITIONS)
  set clock_name $::env(CLOCK_NAME)
  set facts [open $::env(CLOCK_FACTS).part w]
  emit corner $::env(CLOCK_CORNER) $::env(CLOCK_MODE)
  emit odb [file normalize $::env(CLOCK_ODB)]
  emit spef [file normalize $::env(CLOCK_SPEF)]

  # DESIGN
  suppress_message STA 1212
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
    emit library [file normalize $lib]
  }
  read_db $::env(CLOCK_ODB)

  # PARASITICS AND CONSTRAINTS
  # Loaded as sign-off's timing session does: the SPEF before the SDC and again after it, since
  # the SDC asks for arrivals and the timer then keeps each net's reduced model from before set_load.
  set divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
  if {$divider eq ""} {
    clock_error "no DIVIDER line in $::env(CLOCK_SPEF)"
  }
  stop_on_errors
  sta::set_path_divider $divider
  read_spef $::env(CLOCK_SPEF)
  sta::set_path_divider /

  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER $::env(CLOCK_CORNER) SIGNOFF_ROLE $::env(CLOCK_ROLE) SIGNOFF_MODE $::env(CLOCK_MODE)] {
    set ::$name $value
    set ::env($name) $value
  }
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set here [pwd]
  cd $::env(CLOCK_ROOT)
  source $::env(CLOCK_SDC)
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  sta::set_path_divider $divider
  read_spef $::env(CLOCK_SPEF)
  sta::set_path_divider /
  if {![llength [get_clocks -quiet $clock_name]]} {
    clock_error "no clock $clock_name"
  }
  stop_on_errors
  sta::worst_slack_cmd max

  # TOP REGISTERS
  # Standard-cell registers outside the partitions and macros. A clock gate passes the clock on,
  # so it is no sink of the tree and is left out, as sign-off leaves it out of the mean.
  set sinks {}
  set gates 0
  foreach pin [all_registers -clock_pins] {
    if {[block_pin $pin]} continue
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
      incr gates
      continue
    }
    # Spare flops of the ECO sit unclocked. They are listed, and the judge matches the count
    # of clocked registers against sign-off's sinks.
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      emit unclocked [get_full_name $pin]
      continue
    }
    dict set sinks [get_full_name [$pin instance]] $arrival
    emit sink [get_full_name $pin] $arrival {*}[late_slews $pin]
  }
  emit clock_gates $gates
  if {![dict size $sinks]} {
    clock_error "no register of the top reached by $clock_name"
  }

  # PARTITION CLOCK PINS
  foreach instance $partitions {
    set pin [get_pins -quiet $instance/clk]
    if {[llength $pin] != 1 || ![block_pin $pin]} {
      clock_error "$instance/clk is not a partition's clock pin"
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      clock_error "no rising arrival at $instance/clk"
      continue
    }
    emit partition $instance/clk $arrival {*}[late_slews $pin]
  }

  # MACRO CLOCK PINS
  set macros 0
  foreach instance [get_cells *] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {![$master isBlock] || [get_full_name $instance] in $partitions} continue
    incr macros
    foreach name {rclk wclk} {
      set pin [get_pins -quiet [get_full_name $instance]/$name]
      set arrival [expr {[llength $pin] == 1 ? [rise_arrival $pin] : ""}]
      if {$arrival eq ""} {
        clock_error "no rising arrival at [get_full_name $instance]/$name"
        continue
      }
      emit macro [get_full_name $pin] $arrival {*}[late_slews $pin]
    }
  }
  if {!$macros} {
    clock_error "no macro in the top"
  }

  # PORT REGISTERS
  # Ends of the paths from the data inputs and starts of the paths to the outputs, among the
  # top's own registers. A path ends at the first register, so its logic is combinational only.
  # rst_n reaches the reset synchronizer at its set and clear pins, which are no data inputs.
  set asynchronous {}
  foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  if {![llength $inputs] || ![llength $outputs]} {
    clock_error "[llength $inputs] data inputs and [llength $outputs] outputs"
  }
  stop_on_errors
  set ports {}
  foreach end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set pin [get_property $end endpoint]
    set instance [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {[dict exists $sinks $instance] && ![dict exists $asynchronous [get_full_name $pin]]} {
      dict lappend ports $instance "input [get_full_name [get_property $end startpoint]]>[get_full_name $pin]"
    }
  }
  foreach end [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set pin [get_property $end startpoint]
    set instance [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {[dict exists $sinks $instance]} {
      dict lappend ports $instance "output [get_full_name $pin]>[get_full_name [get_property $end endpoint]]"
    }
  }
  if {![dict size $ports]} {
    clock_error "no port register found"
  }
  dict for {instance paths} $ports {
    emit port_register $instance [dict get $sinks $instance] [join [lsort -unique $paths] " "]
  }

  # CLOCK PIN SLEW
  set worst_pin ""
  set worst_slew -1
  foreach pin [all_registers -clock_pins] {
    foreach slew [late_slews $pin] {
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  emit worst_clock_slew $worst_pin $worst_slew
  stop_on_errors

  emit end
  close $facts
  file rename -force $::env(CLOCK_FACTS).part $::env(CLOCK_FACTS)

} message]} {
  clock_error "$message"
  stop_on_errors
}

puts "clock $::env(CLOCK_CORNER): measured, [dict size $sinks] registers, [dict size $ports] port registers, facts $::env(CLOCK_FACTS)"
exit 0
