source [file join [file dirname [file normalize [info script]]] port_reference.tcl]

set scope flat
set errors 0
set failures 0
set summary {}

# VERDICTS
proc flat_error {item text} {
  puts "FLAT ERROR $::scope/$item: $text"
  incr ::errors
}

proc stop_on_errors {} {
  if {$::errors} {
    puts "flat $::scope: $::errors errors, no slack judged"
    exit 2
  }
}

proc figure {item value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    flat_error $item "no figure ($value)"
    return
  }
  set text [format "%.1f ps" $value]
  lappend ::summary [format "%-22s %10s" $item $text]
  if {$value < 0} {
    puts "FLAT FAIL $::scope/$item: $text"
    incr ::failures
  } else {
    puts "FLAT PASS $::scope/$item: $text"
  }
}

# PATHS BEHIND THE FIGURES
# Path ends are freed by the next search, so each figure keeps its search arguments and the
# report searches again.
proc worst_end {side arguments} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments] 0
}

proc path_text {end} {
  format "%.1f ps from %s to %s" [sta::time_sta_ui [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc path_line {item side arguments} {
  set end [worst_end $side $arguments]
  if {$end eq ""} {
    flat_error $item "no path"
    return
  }
  set ::paths($item) [list $side $arguments]
  puts "FLAT PATH $::scope/$item: [path_text $end]"
}

# The worst path must carry exactly the worst slack, or the figure and its path disagree.
proc worst_figure {item side} {
  set value [worst_slack -$side]
  figure $item $value
  set end [worst_end $side {}]
  if {$end eq ""} {
    flat_error $item "no path"
    return
  }
  set slack [sta::time_sta_ui [$end slack]]
  if {abs($slack - $value) > 0.05} {
    flat_error $item "worst path has [format %.1f $slack] ps, worst slack [format %.1f $value] ps"
  }
  path_line $item $side {}
}

# A total has no single path. Below zero the worst violating path is given, at zero none.
proc total_figure {item side} {
  set value [total_negative_slack -$side]
  figure $item $value
  if {$value < 0} {
    path_line $item $side {}
  } else {
    puts "FLAT PATH $::scope/$item: none, no endpoint has negative slack"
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
    flat_error $item $message
  }
  if {[llength $warnings]} {
    flat_error $item "[llength $warnings] warnings, the first: [lindex $warnings 0]"
    puts [join [lrange $warnings 0 9] \n]
  }
  return $text
}

proc leaf_pins {pins test} {
  set found {}
  foreach pin $pins {
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other $test] && ![$other is_hierarchical]} {
        lappend found $other
      }
    }
    $others finish
  }
  return $found
}

proc spef_design {file} {
  set channel [open |[list zcat -f $file]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"]*)"?} $line -> name]} break
  }
  catch {close $channel}
  return [expr {[info exists name] ? $name : ""}]
}

proc path_figure {item side args} {
  set end [worst_end $side $args]
  if {$end eq ""} {
    figure $item "no path"
    return
  }
  figure $item [sta::time_sta_ui [$end slack]]
  path_line $item $side $args
}

if {[catch {

  # INPUTS
  foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_PARTITIONS FLAT_REPORT} {
    if {![info exists ::env($name)]} {
      flat_error input "$name is not set"
    }
  }
  stop_on_errors
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set scope $mode/$corner
  set partitions $::env(FLAT_PARTITIONS)

  foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_STAGE_NETLIST FLAT_TOP_SPEF FLAT_STAGE_SPEF FLAT_SDC FLAT_REFERENCE_SDC} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
      flat_error input "$name is empty"
      continue
    }
    foreach file $::env($name) {
      if {![file readable $file]} {
        flat_error input "$name: missing $file"
      }
    }
  }
  stop_on_errors

  # NETLISTS
  suppress_msg 1212
  checked libraries {
    foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  }
  checked netlist {
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_STAGE_NETLIST)
    link_design $::env(FLAT_TOP)
  }
  stop_on_errors
  foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
      flat_error netlist "$instance is not an instance of the partition's netlist"
    }
  }
  stop_on_errors
  set partition_cell [get_property [get_cells [lindex $partitions 0]] ref_name]

  # PORT BUDGET REFERENCE
  # The port budgets count from the mean clock arrival at the top's own registers (specification,
  # "Timing budgets"). Sign-off reads the partitions as blocks and takes the register nearest that
  # mean. Flat, the mean would take in the partitions' registers too, so sign-off's register, from
  # its effective constraints of this mode and corner, is named to the SDC. It must be one of the
  # top's own registers, and lie near their mean here too (checked once the clocks are built).
  if {[catch {signoff_reference_pin $::env(FLAT_REFERENCE_SDC) $partitions} message]} {
    flat_error reference $message
  } else {
    set ::port_reference_pin $message
  }
  stop_on_errors

  # PARASITICS
  set design [spef_design $::env(FLAT_TOP_SPEF)]
  if {$design ne $::env(FLAT_TOP)} {
    flat_error top_spef "the top's SPEF is of design '$design'"
  }
  checked top_spef { read_spef $::env(FLAT_TOP_SPEF) }

  set design [spef_design $::env(FLAT_STAGE_SPEF)]
  if {$design ne $partition_cell} {
    flat_error stage_spef "the partition's SPEF is of design '$design', not $partition_cell"
  }
  foreach instance $partitions {
    checked stage_spef [list read_spef -path $instance $::env(FLAT_STAGE_SPEF)]
  }

  # ANNOTATION
  # Every driver with a leaf load or an output port on its net must have parasitics. Drivers of
  # nets without a load (unused input bits, macro outputs left open) are not counted. The report
  # indents drivers by one space and, under a partly annotated driver, its loads by two.
  set text [checked annotation { report_parasitic_annotation -report_unannotated }]
  if {[regexp -all {Found \d+ } $text] != 2} {
    flat_error annotation "report_parasitic_annotation gave no counts"
  }
  set bare {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      flat_error annotation "unknown driver $name"
    } elseif {[llength [leaf_pins $pin is_load]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    flat_error annotation "[llength $bare] loaded nets without parasitics, such as [lrange $bare 0 4]"
  } else {
    puts "FLAT PASS $scope/annotation: 0 loaded nets without parasitics"
  }
  stop_on_errors

  # CONSTRAINTS
  # The functional SDC leaves scan_en free when SCAN_ENABLE_FREE is set, as the flow does.
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::clock_tree_built 1
  checked sdc { source $::env(FLAT_SDC) }
  stop_on_errors

  # REFERENCE ARRIVAL
  # The reference register's arrival beside the mean of the top's own registers, and of every
  # register, the partitions' and the macros' included. Off the own mean by more than 5 ps, it is
  # not the register that the specification names.
  set arrivals [::clock_arrival::latencies]
  set reference [get_pins $::port_reference_pin]
  set references {}
  dict for {clock pins} $arrivals {
    set own {}
    set every {}
    dict for {pin corners} $pins {
      lappend every [lindex $corners 1]
      set outside [expr {[lindex [split [get_full_name $pin] /] 0] ni $partitions}]
      if {$outside && ![get_property [$pin instance] is_memory]} {
        lappend own [lindex $corners 1]
      }
    }
    set rising [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
    if {![dict exists $rising $clock] || ![llength $own]} continue
    set arrival [sta::time_sta_ui [lindex [dict get $rising $clock] 1]]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
    lappend references [format "Port budgets of %s count from %s, clocked at %.1f ps. The top's own %d registers average %.1f ps, all %d registers %.1f ps." \
      $clock $::port_reference_pin $arrival [llength $own] $mean [llength $every] \
      [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]]]
    puts "FLAT REFERENCE $scope/$clock: [lindex $references end]"
    if {abs($arrival - $mean) > 5} {
      flat_error reference [format "%s is clocked %.1f ps from the mean of the top's own registers" $::port_reference_pin [expr {$arrival - $mean}]]
    }
  }
  if {![llength $references]} {
    flat_error reference "no clock reaches $::port_reference_pin"
  }
  stop_on_errors

  # SLACK
  worst_figure setup_wns max
  total_figure setup_tns max
  worst_figure hold_wns min
  total_figure hold_tns min

  # OpenSTA matches at most one -through on a wire, and the first partition's room is wired
  # straight to its commit. The paths are therefore taken through the cells that drive room.
  # An empty -through list would time the whole design, so each list is counted first.
  set room [leaf_pins [get_pins -quiet [lmap instance $partitions { string cat $instance /room }]] is_driver]
  set commit [get_pins -quiet [lmap instance $partitions { string cat $instance /commit }]]
  set boundary [lmap instance $partitions { string cat $instance /* }]
  set inputs [get_pins -quiet -filter direction==input $boundary]
  set outputs [get_pins -quiet -filter direction==output $boundary]
  if {[llength $room] != [llength $partitions] || [llength $commit] != [llength $partitions]
      || ![llength $inputs] || ![llength $outputs]} {
    flat_error boundary "[llength $room] room, [llength $commit] commit, [llength $inputs] input and [llength $outputs] output pins"
    stop_on_errors
  }
  path_figure room_commit_setup max -through $room -through $commit
  path_figure room_commit_hold min -through $room -through $commit
  path_figure boundary_input_hold min -through $inputs
  path_figure boundary_output_hold min -through $outputs
  stop_on_errors

  # PATCHED PATHS
  # With FLAT_PATCH_CELLS, the worst setup and hold path through the output of each named cell.
  # These are recorded, not judged: the figures above already hold every path.
  set patched {}
  if {[info exists ::env(FLAT_PATCH_CELLS)]} {
    foreach cell $::env(FLAT_PATCH_CELLS) {
      set pin [get_pins -quiet -filter direction==output $cell/*]
      if {[llength $pin] != 1} {
        flat_error patch "$cell has [llength $pin] output pins"
        continue
      }
      set line [format "%-24s" $cell]
      foreach side {max min} {
        set end [worst_end $side [list -through $pin]]
        if {$end eq ""} {
          flat_error patch "no $side path through [get_full_name $pin]"
          continue
        }
        append line [format " %s %7.1f ps to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
          [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]]]
      }
      lappend patched $line
      puts "FLAT PATCH $scope/$line"
    }
    stop_on_errors
  }

  # CROSSINGS
  # With FLAT_CROSSINGS, functional mode's worst setup at SS and worst hold at FF of the paths
  # that cross a partition boundary, sorted by where they launch and capture. These are recorded,
  # not judged. The timer's Tcl interface has no reconvergence figure, so it is read from the
  # path's own report.
  set crossing_side [expr {$corner eq "SS" ? "max" : $corner eq "FF" ? "min" : ""}]
  if {[info exists ::env(FLAT_CROSSINGS)] && $mode eq "func" && $crossing_side ne ""} {
    set check [expr {$crossing_side eq "max" ? "setup" : "hold"}]
    set owners [concat top $partitions]
    foreach owner $owners {
      dict set launch $owner {}
      dict set capture $owner {}
    }
    foreach {kind pins} [list launch [all_registers -clock_pins] capture [all_registers -data_pins]] {
      foreach pin $pins {
        set head [lindex [split [get_full_name $pin] /] 0]
        dict lappend $kind [expr {$head in $partitions ? $head : "top"}] $pin
      }
    }
    foreach owner $owners {
      if {![llength [dict get $launch $owner]] || ![llength [dict get $capture $owner]]} {
        flat_error crossings "$owner has [llength [dict get $launch $owner]] clock and [llength [dict get $capture $owner]] data pins"
      }
    }
    stop_on_errors

    # Launch and capture sets of each crossing. Partition to partition runs from each stage to
    # every other one, since the commit of a stage takes the room of every stage below it.
    set inside_launch {}
    set inside_capture {}
    foreach owner $partitions {
      lappend inside_launch {*}[dict get $launch $owner]
      lappend inside_capture {*}[dict get $capture $owner]
    }
    set crossing_sets [list \
      top_partition [list [dict get $launch top] $inside_capture] \
      partition_top [list $inside_launch [dict get $capture top]]]
    foreach owner $partitions {
      set others {}
      foreach other $partitions {
        if {$other ne $owner} {
          lappend others {*}[dict get $capture $other]
        }
      }
      lappend crossing_sets partition_partition/$owner [list [dict get $launch $owner] $others]
    }

    # Setup adds the credit to the required time and hold takes it off, so its size is given.
    set crossing_lines {}
    set crossing_paths {}
    set worst_between ""
    set options {-format full_clock_expanded -digits 2 -fields {input_pins slew cap fanout}}
    sta::parse_report_path_options report_checks options full 0
    foreach {item sets} $crossing_sets {
      lassign $sets from to
      # The last stage's room reaches no other stage's commit, so a stage may have no such path.
      set end [worst_end $crossing_side [list -from $from -to $to]]
      if {$end eq "" && [string match partition_partition/* $item]} {
        lappend crossing_lines [format "%-28s %-5s     none     no path to another partition" $item $check]
        puts "FLAT CROSSING $scope/[lindex $crossing_lines end]"
        continue
      } elseif {$end eq ""} {
        flat_error crossings "no $check path for $item"
        continue
      }
      sta::redirect_string_begin
      sta::report_path_ends [list $end]
      set text [sta::redirect_string_end]
      set credits [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism$} $text]
      if {[llength $credits] != 2} {
        flat_error crossings "$item: [expr {[llength $credits] / 2}] reconvergence lines in the path's report"
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      set line [format "%-28s %-5s %8.1f ps  CRPR %6.2f ps  from %s to %s" $item $check $slack [expr {abs([lindex $credits 1])}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      lappend crossing_lines $line
      lappend crossing_paths "[string toupper $item] $check: $line\n$text"
      puts "FLAT CROSSING $scope/$line"
      if {[string match partition_partition/* $item] && ($worst_between eq "" || $slack < [lindex $worst_between 0])} {
        set worst_between [list $slack [string range $line 28 end]]
      }
    }
    if {$worst_between eq ""} {
      flat_error crossings "no $check path between partitions"
    }
    stop_on_errors
    set line [format "%-28s%s" partition_partition [lindex $worst_between 1]]
    set crossing_lines [linsert $crossing_lines 2 $line]
    puts "FLAT CROSSING $scope/$line"

    set channel [open $::env(FLAT_CROSSINGS) w]
    puts $channel "Crossings of $::env(FLAT_TOP), mode $mode, corner $corner, worst $check slack and the reconvergence credit of its path\n"
    puts $channel [join $crossing_lines \n]
    puts $channel \n[join $crossing_paths \n]
    close $channel
  }

  # REPORT
  set report [open $::env(FLAT_REPORT) w]
  puts $report "Flat timing of $::env(FLAT_TOP) with $partition_cell at [join $partitions {, }], mode $mode, corner $corner\n"
  puts $report [join $summary \n]
  puts $report [format "%-22s %10d" unannotated_nets [llength $bare]]
  puts $report \n[join $references \n]
  if {[llength $patched]} {
    puts $report "\nWorst paths through the patch cells\n[join $patched \n]"
  }
  close $report
  set options {-format full_clock_expanded -digits 1 -fields {input_pins slew cap fanout}}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $::env(FLAT_REPORT)
  foreach item [lmap line $summary { lindex $line 0 }] {
    if {![info exists paths($item)]} continue
    set end [worst_end {*}$paths($item)]
    puts "\n[string toupper $item]: [path_text $end]"
    sta::report_path_ends [list $end]
  }
  sta::redirect_file_end

} message]} {
  flat_error run $message
  stop_on_errors
}

puts "flat $scope: $failures failures, report $::env(FLAT_REPORT)"
exit [expr {$failures ? 1 : 0}]
