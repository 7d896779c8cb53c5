source [file join [file dirname [file normalize [info script]]] port_reference.tcl]

set errors 0
set scope view_error

proc view_error {item text} {
  puts "VIEW ERROR $::scope/$item: $text"
  incr ::errors
}

proc stop_on_errors {} {
  if {$::errors} {
    puts "view_error $::scope: $::errors errors, no table row written"
    exit 2
  }
}

# Runs a step with its messages captured. Any warning fails the step, since a net, instance or
# constraint that a tool skips would not show in the slack.
proc checked {item script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$failed} {
    view_error $item $message
  }
  if {[llength $warnings]} {
    view_error $item "[llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $text
}

# Worst path through the pins, as {slack startpoint endpoint}, or {none - -}.
proc worst_path {side pins} {
  set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {none - -}
  }
  set path [lindex $ends 0]
  set slack [sta::time_sta_ui [$path slack]]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    view_error slack "no figure ($slack) through [llength $pins] pins"
    return {none - -}
  }
  return [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc read_rows {file} {
  set rows {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

# PIN GROUPS
# scan holds the chain ports and scan_en of every partition.
set groups {
  probe  {probe_*}
  cfg    {cfg_*}
  commit {commit}
  room   {room}
  result {result_*}
  rst_n  {rst_n}
  scan   {scan_in* scan_out* scan_en}
}
if {[info exists ::env(VIEW_ERROR_GROUPS)]} {
  set groups $::env(VIEW_ERROR_GROUPS)
}

if {[catch {

  # INPUTS
  foreach name {VIEW_ERROR_TIMING VIEW_ERROR_MODE VIEW_ERROR_CORNER VIEW_ERROR_REVISION VIEW_ERROR_TOP
                VIEW_ERROR_PARTITIONS VIEW_ERROR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      view_error input "$name is not set"
    }
  }
  stop_on_errors
  set timing $::env(VIEW_ERROR_TIMING)
  set mode $::env(VIEW_ERROR_MODE)
  set corner $::env(VIEW_ERROR_CORNER)
  set revision $::env(VIEW_ERROR_REVISION)
  set partitions $::env(VIEW_ERROR_PARTITIONS)
  set scope $revision/$timing/$mode/$corner

  set files {VIEW_ERROR_LIBS VIEW_ERROR_TOP_NETLIST VIEW_ERROR_TOP_SPEF VIEW_ERROR_SDC VIEW_ERROR_REFERENCE_SDC}
  switch -- $timing {
    flat { lappend files VIEW_ERROR_STAGE_NETLIST VIEW_ERROR_STAGE_SPEF }
    view { lappend files VIEW_ERROR_STAGE_VIEW VIEW_ERROR_FLAT }
    default { view_error input "VIEW_ERROR_TIMING is '$timing', not flat or view" }
  }
  foreach name $files {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
      view_error input "$name is empty"
      continue
    }
    foreach file $::env($name) {
      if {![file readable $file]} {
        view_error input "$name: missing $file"
      }
    }
  }
  stop_on_errors

  # NETLISTS
  suppress_msg 1212
  checked libraries {
    foreach lib $::env(VIEW_ERROR_LIBS) { read_liberty $lib }
    if {$timing eq "view"} { read_liberty $::env(VIEW_ERROR_STAGE_VIEW) }
  }
  checked netlist {
    read_verilog $::env(VIEW_ERROR_TOP_NETLIST)
    if {$timing eq "flat"} { read_verilog $::env(VIEW_ERROR_STAGE_NETLIST) }
    link_design $::env(VIEW_ERROR_TOP)
  }
  stop_on_errors
  foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
      view_error netlist "no instance $instance"
    } elseif {[get_property $cell is_hierarchical] != ($timing eq "flat")} {
      view_error netlist "$instance is [expr {$timing eq "flat" ? "a leaf cell" : "hierarchical"}] in $timing timing"
    }
  }
  stop_on_errors

  # PORT BUDGET REFERENCE
  # Both kinds of session count the port budgets from the register that sign-off chose. On its
  # own, each would take the mean of the registers it sees, which in flat timing takes in the
  # partitions' registers too and lies up to 9 ps later.
  if {[catch {signoff_reference_pin $::env(VIEW_ERROR_REFERENCE_SDC) $partitions} message]} {
    view_error reference $message
  } else {
    set ::port_reference_pin $message
  }
  stop_on_errors

  # PARASITICS
  checked top_spef { read_spef $::env(VIEW_ERROR_TOP_SPEF) }
  if {$timing eq "flat"} {
    foreach instance $partitions {
      checked stage_spef [list read_spef -path $instance $::env(VIEW_ERROR_STAGE_SPEF)]
    }
  }
  set text [checked annotation { report_parasitic_annotation }]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    view_error annotation "report_parasitic_annotation gave no count"
  }
  stop_on_errors

  # CONSTRAINTS
  # The same settings as the top's sign-off, in both kinds of session.
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::clock_tree_built 1
  checked sdc { source $::env(VIEW_ERROR_SDC) }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  stop_on_errors

  # SLACK BY PIN GROUP
  set rows {}
  foreach {group patterns} $groups {
    set names {}
    foreach instance $partitions {
      foreach pattern $patterns { lappend names $instance/$pattern }
    }
    set pins [get_pins -quiet $names]
    if {![llength $pins]} {
      view_error group "$group matches no pin ([lindex $names 0] and others)"
      continue
    }
    lappend rows [list group $group [llength $pins] {*}[worst_path max $pins] {*}[worst_path min $pins]]
  }
  stop_on_errors

  # REFERENCE ARRIVAL
  set vertex [lindex [[get_pins $::port_reference_pin] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    lappend rows [list reference $clock $::port_reference_pin [format %.1f [sta::time_sta_ui [lindex $corners 1]]]]
  }

  set handle [open $::env(VIEW_ERROR_OUT) w]
  foreach row $rows {
    puts $handle [join $row \t]
  }

  # ERROR AGAINST FLAT TIMING
  # Error is view slack less flat slack, so a positive figure is a view that is optimistic.
  if {$timing eq "view"} {
    set flat {}
    set complete 0
    foreach row [read_rows $::env(VIEW_ERROR_FLAT)] {
      switch -- [lindex $row 0] {
        group { dict set flat [lindex $row 1] [lrange $row 2 end] }
        end { set complete [expr {[lrange $row 1 end] eq [list $revision flat $mode $corner]}] }
      }
    }
    if {!$complete} {
      view_error flat "$::env(VIEW_ERROR_FLAT) is not a complete flat session of $revision $mode $corner"
    }
    foreach row $rows {
      if {[lindex $row 0] ne "group"} continue
      lassign $row - group count
      if {![dict exists $flat $group]} {
        view_error flat "no flat row for $group"
        continue
      }
      set other [dict get $flat $group]
      if {[lindex $other 0] != $count} {
        view_error flat "$group has $count pins here and [lindex $other 0] in flat timing"
      }
      foreach side {setup hold} at {3 6} {
        set view_slack [lindex $row $at]
        set flat_slack [lindex $other [expr {$at - 2}]]
        if {$view_slack eq "none" || $flat_slack eq "none"} {
          set difference none
        } else {
          set difference [format %.1f [expr {$view_slack - $flat_slack}]]
        }
        puts $handle [join [list error $revision $mode $corner $group $side $view_slack $flat_slack $difference \
          [lindex $row $at+1] [lindex $row $at+2] [lindex $other [expr {$at - 1}]] [lindex $other $at]] \t]
      }
    }
  }

  if {!$errors} {
    puts $handle [join [list end $revision $timing $mode $corner] \t]
  }
  close $handle

} message]} {
  view_error run $message
}
stop_on_errors

puts "view_error $scope: done, rows in $::env(VIEW_ERROR_OUT)"
exit 0
