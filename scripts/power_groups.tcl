proc power_error {item text} {
  puts "POWER ERROR $item: $text"
  exit 2
}

proc mw {watts} {
  format %.6f [expr {$watts * 1e3}]
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Copies a view without its clock-to-output arcs and returns how many were taken out.
proc write_power_view {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set kept {}
  set removed 0
  set position 0
  while {[regexp -indices -start $position {\m(timing)\s*\(\s*\)\s*\{} $text match]} {
    set start [lindex $match 0]
    set depth 0
    for {set index [lindex $match 1]} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    if {$depth != 0} {
      power_error views "unbalanced timing group in $source"
    }
    set group [string range $text $start $index]
    append kept [string range $text $position [expr {$start - 1}]]
    if {[regexp {timing_type\s*:\s*"?rising_edge"?\s*;} $group]} {
      incr removed
    } else {
      append kept $group
    }
    set position [expr {$index + 1}]
  }
  append kept [string range $text $position end]
  set channel [open $target w]
  puts -nonewline $channel $kept
  close $channel
  return $removed
}

# INPUTS
foreach name {POWER_NAME POWER_LIBS POWER_VIEWS POWER_MACRO_CELL POWER_PARTITION_CELL POWER_ODB POWER_SPEF
              POWER_SDC POWER_ACTIVITY POWER_REPORT POWER_OUT POWER_MIN_ANNOTATED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_error input "$name is not set"
  }
}
foreach file [list {*}$::env(POWER_LIBS) {*}$::env(POWER_VIEWS) $::env(POWER_ODB) $::env(POWER_SPEF) \
                {*}$::env(POWER_SDC) $::env(POWER_ACTIVITY) $::env(POWER_REPORT)] {
  if {![file isfile $file] || [file size $file] == 0} {
    power_error input "missing or empty file $file"
  }
}
set out $::env(POWER_OUT)
file mkdir $out

# WORKLOAD WINDOW
set channel [open $::env(POWER_REPORT)]
set report [read $channel]
close $channel
if {![regexp {"figures":\s*\{([^\{\}]*)\}} $report -> block]} {
  power_error report "no figures in $::env(POWER_REPORT)"
}
foreach {-> key value} [regexp -all -inline {"([a-z_A-Z0-9]+)":\s*([-0-9.eE+]+)} $block] {
  set signoff($key) $value
}
foreach key {workload_ns power_mw macro_power_mw internal_power_mw switching_power_mw leakage_power_mw
             clock_power_mw sequential_power_mw combinational_power_mw} {
  if {![info exists signoff($key)] || ![string is double -strict $signoff($key)]} {
    power_error report "no figure $key in $::env(POWER_REPORT)"
  }
}

# VIEWS
# The timer never carries activity across a clock-to-output arc of a cell without a register
# group, so every pin behind a macro or partition output would lose the simulated activity.
# The session therefore reads copies of these views without those arcs, and their outputs
# become start points that take the activity file's figures.
set views {}
foreach view $::env(POWER_VIEWS) {
  set copy [file join $out [file rootname [file tail $view]].power.lib]
  set removed [write_power_view $view $copy]
  if {$removed == 0} {
    power_error views "no clock-to-output arc in $view"
  }
  lappend views [list $view $removed]
  set view_copy($view) $copy
}

if {[catch {

  # DESIGN
  suppress_message STA 1212
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  foreach view $::env(POWER_VIEWS) {
    read_liberty $view_copy($view)
  }
  read_db $::env(POWER_ODB)

  set spef $::env(POWER_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers]} {
    power_error parasitics "unparsed annotation report: $text"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  foreach sdc $::env(POWER_SDC) {
    source $sdc
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  if {![llength [all_clocks]]} {
    power_error constraints "no clock in $::env(POWER_SDC)"
  }

  # ACTIVITY
  # The activity file fills an array in this namespace before it sets the pins.
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
  if {![array exists ::so::activity]} {
    power_error activity "no activity in $::env(POWER_ACTIVITY)"
  }
  set activity_names [array size ::so::activity]
  set clock [lindex [all_clocks] 0]
  set clock_pin [lindex [$clock sources] 0]
  set clock_name [get_full_name $clock_pin]
  if {![info exists ::so::activity($clock_name)]} {
    power_error activity "no activity for the clock pin $clock_name"
  }

  # CLASSIFICATION AND POWER
  set scene [sta::cmd_scene]
  foreach inst [all_registers -cells] {
    set register([plain $inst]) 1
  }
  set groups {clock_network registers combinational macros partitions physical}
  foreach group $groups {
    set power($group) {0.0 0.0 0.0 0.0}
    set cells($group) 0
  }
  set pins 0
  set from_file 0
  set from_clock 0
  set table [open [file join $out instances.tsv] w]
  set left [open [file join $out unannotated.txt] w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
      set signals 0
      foreach term [[[sta::sta_to_db_inst $inst] getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals} {
        power_error classify "$name ($cell) has signal pins but no Liberty cell"
      }
      set group physical
    } elseif {$cell eq $::env(POWER_MACRO_CELL)} {
      set group macros
    } elseif {$cell eq $::env(POWER_PARTITION_CELL)} {
      set group partitions
    } else {
      set group ""
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
          set group clock_network
          break
        }
      }
      if {$group eq ""} {
        if {[get_property [$inst liberty_cell] is_memory]} {
          power_error classify "$name ($cell) is a memory other than $::env(POWER_MACRO_CELL)"
        }
        set group [expr {[info exists register($name)] ? "registers" : "combinational"}]
      }
    }

    set figures [sta::instance_power $inst $scene]
    if {[llength $figures] != 4} {
      power_error power "unparsed power of $name: $figures"
    }
    foreach value $figures {
      if {![string is double -strict $value]} {
        power_error power "unparsed power of $name: $figures"
      }
    }
    set power($group) [lmap sum $power($group) value $figures {expr {$sum + $value}}]
    incr cells($group)
    puts $table [join [list $name $cell $group {*}$figures] \t]

    # Pins are counted as sign-off's power check counts them.
    if {$group eq "physical"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      set origin [lindex [get_property $pin activity] 2]
      if {$origin eq "user"} {
        incr from_file
      } elseif {$origin eq "clock"} {
        incr from_clock
      } else {
        puts $left "[plain $pin] $origin"
      }
    }
  }
  close $table
  close $left

  # COVERAGE
  # Pins of the ungated clock network take their activity from the SDC clock, which the timer
  # puts ahead of any set on the pin. They count as annotated.
  if {$pins == 0} {
    power_error annotation "no pins counted"
  }
  set annotated [expr {100.0 * ($from_file + $from_clock) / $pins}]
  if {$annotated < $::env(POWER_MIN_ANNOTATED)} {
    power_error annotation [format "%.1f %% of %d pins annotated, at least %s %% needed (%d from %s, %d from the clock)" \
      $annotated $pins $::env(POWER_MIN_ANNOTATED) $from_file $::env(POWER_ACTIVITY) $from_clock]
  }

  # TIMER TOTALS
  set design [sta::design_power $scene]
  if {[llength $design] != 24} {
    power_error power "unparsed design power: $design"
  }
  foreach value $design {
    if {![string is double -strict $value]} {
      power_error power "unparsed design power: $design"
    }
  }
  set timer(total) [lrange $design 0 3]
  set timer(sequential) [lrange $design 4 7]
  set timer(combinational) [lrange $design 8 11]
  set timer(clock) [lrange $design 12 15]
  set timer(macro) [lrange $design 16 19]
  set timer(pad) [lrange $design 20 23]

  set power(top_own) [lmap a $power(clock_network) b $power(registers) c $power(combinational) {expr {$a + $b + $c}}]
  set cells(top_own) [expr {$cells(clock_network) + $cells(registers) + $cells(combinational)}]
  set power(leakage) [list 0.0 0.0 [lindex $power(top_own) 2] [lindex $power(top_own) 2]]
  set cells(leakage) $cells(top_own)
  set power(all_cells) [lmap a $power(top_own) b $power(macros) c $power(partitions) d $power(physical) {expr {$a + $b + $c + $d}}]
  set cells(all_cells) [expr {$cells(top_own) + $cells(macros) + $cells(partitions) + $cells(physical)}]
  set timer_own [lmap a $timer(sequential) b $timer(combinational) c $timer(clock) {expr {$a + $b + $c}}]
  set timer_blocks [lmap a $timer(macro) b $timer(pad) {expr {$a + $b}}]
  set own_blocks [lmap a $power(macros) b $power(partitions) {expr {$a + $b}}]

  # The sums must agree with the timer's, or a cell was missed or counted twice. The timer adds
  # its totals in single precision, which leaves a few parts in 100000 between them.
  set differences {}
  foreach {item mine theirs} [list all_cells $power(all_cells) $timer(total) top_own $power(top_own) $timer_own \
                                macros_and_partitions $own_blocks $timer_blocks] {
    foreach a $mine b $theirs part {internal switching leakage total} {
      if {abs($a - $b) > 1e-12 + 1e-4 * abs($b)} {
        lappend differences "$item $part [mw $a] against [mw $b]"
      }
    }
  }
  if {[llength $differences]} {
    power_error sum "groups and timer differ (mW): [join $differences {, }]"
  }
  if {[lindex $power(physical) 3] != 0.0} {
    power_error classify "cells without a Liberty cell have [mw [lindex $power(physical) 3]] mW"
  }

  # REPORT
  set rows {
    clock_network "clock network"
    registers registers
    combinational combinational
    top_own "top own"
    leakage "leakage (top own)"
    macros macros
    partitions "partitions"
    physical "fill, decap, tap"
    all_cells "all cells"
  }
  set text [open [file join $out power_groups.txt] w]
  puts $text "Generated by scripts/power_groups.tcl (make power-groups), mode func, TT, $::env(POWER_NAME)"
  puts $text "database      $::env(POWER_ODB)"
  puts $text "parasitics    $spef ($unannotated_drivers drivers without parasitics)"
  puts $text "constraints   [join $::env(POWER_SDC) { }] (propagated clocks)"
  puts $text "activity      $::env(POWER_ACTIVITY) ($activity_names names)"
  puts $text "workload      $signoff(workload_ns) ns (workload_ns of $::env(POWER_REPORT))"
  puts $text [format "annotated     %d of %d pins (%.2f %%, at least %s): %d from the activity file, %d from the SDC clock" \
    [expr {$from_file + $from_clock}] $pins $annotated $::env(POWER_MIN_ANNOTATED) $from_file $from_clock]
  puts $text "clock         $clock_name: activity file [join $::so::activity($clock_name) { }], timer [join [get_property $clock_pin activity] { }] ([get_name $clock] period [format %.1f [sta::time_sta_ui [$clock period]]] ps)"
  foreach item $views {
    puts $text "view          [lindex $item 0] (clock-to-output arcs left out: [lindex $item 1])"
  }
  puts $text ""
  puts $text [format "%-20s %7s %14s %14s %14s %14s" group cells internal_mw switching_mw leakage_mw total_mw]
  foreach {group label} $rows {
    puts $text [format "%-20s %7d %14s %14s %14s %14s" $label $cells($group) {*}[lmap value $power($group) {mw $value}]]
  }
  puts $text [format "%-20s %7s %14s %14s %14s %14s" "timer total" "" {*}[lmap value $timer(total) {mw $value}]]
  puts $text ""
  puts $text "The partitions' view has no power model, so their row is what the timer gives for it."
  puts $text "Top own is clock network, registers and combinational, standard cells only."
  puts $text ""
  puts $text "sign-off figures of $::env(POWER_REPORT):"
  foreach key {power_mw macro_power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
               sequential_power_mw combinational_power_mw} {
    puts $text [format "  %-24s %s" $key $signoff($key)]
  }
  close $text

  set json [open [file join $out power_groups.json] w]
  puts $json "\{"
  puts $json "  \"generator\": \"scripts/power_groups.tcl\","
  puts $json "  \"name\": \"$::env(POWER_NAME)\","
  puts $json "  \"database\": \"$::env(POWER_ODB)\","
  puts $json "  \"parasitics\": \"$spef\","
  puts $json "  \"activity\": \"$::env(POWER_ACTIVITY)\","
  puts $json "  \"workload_ns\": $signoff(workload_ns),"
  puts $json "  \"pins\": $pins,"
  puts $json "  \"pins_from_activity\": $from_file,"
  puts $json "  \"pins_from_clock\": $from_clock,"
  puts $json "  \"unannotated_drivers\": $unannotated_drivers,"
  puts $json "  \"groups_mw\": \{"
  set entries {}
  foreach {group label} $rows {
    lassign [lmap value $power($group) {mw $value}] internal switching leakage total
    lappend entries "    \"$group\": \{\"cells\": $cells($group), \"internal\": $internal, \"switching\": $switching, \"leakage\": $leakage, \"total\": $total\}"
  }
  lassign [lmap value $timer(total) {mw $value}] internal switching leakage total
  lappend entries "    \"timer_total\": \{\"internal\": $internal, \"switching\": $switching, \"leakage\": $leakage, \"total\": $total\}"
  puts $json [join $entries ",\n"]
  puts $json "  \},"
  set entries {}
  foreach key [lsort [array names signoff]] {
    if {[string match *power_mw $key] || $key in {power_mw workload_ns workload_energy_nj}} {
      lappend entries "    \"$key\": $signoff($key)"
    }
  }
  puts $json "  \"signoff\": \{"
  puts $json [join $entries ",\n"]
  puts $json "  \}"
  puts $json "\}"
  close $json

  puts "POWER $::env(POWER_NAME): all cells [mw [lindex $power(all_cells) 3]] mW, top own [mw [lindex $power(top_own) 3]] mW, [format %.2f $annotated] % of $pins pins annotated"

} message]} {
  power_error run $message
}
puts "power groups: [file join $out power_groups.txt]"
