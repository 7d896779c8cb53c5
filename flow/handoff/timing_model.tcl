set name $::env(HANDOFF_NAME)
set folder $::env(HANDOFF_FOLDER)
set corner $::env(HANDOFF_CORNER)

# One corner a session: with several loaded, the fast view gets the slow clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS
# Functional mode with scan enable left free, so that the view keeps the scan arcs for the
# shift mode too.
set ::env(TIMING_VIEWS) 1
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# No driver on any port. The view writer counts a driver into every arc, and on a data input it
# adds a buffer delay to the hold check that the integrator's own wire already has.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  set ::handoff_driver [lrange $args 0 end-1]
}
read_sdc $::env(HANDOFF_SDC)

# PARASITICS
# Read after the constraints on purpose. The port budgets time the design while the SDC is
# read, and with parasitics already loaded the model then counts the ports' set_load into the
# pin capacitance and moves the constraint arcs by some 55 ps.
read_spef $::env(HANDOFF_SPEF)

# INPUT EDGES
# Setup and hold are written as single values, so each pass takes the edge that makes its checks
# pessimistic: setup at the data slew limit, which the merged view sets as the inputs'
# max_transition, and hold at a sharp data edge against a slow clock edge.
set pass $::env(HANDOFF_PASS)
set data [all_inputs -no_clocks]
if {$pass eq "setup"} {
  set_input_transition $::env(HANDOFF_DATA_SLEW) $data
} else {
  set_input_transition 5 $data
  set_input_transition $::env(HANDOFF_CLOCK_SLEW) [get_ports clk]
  set_load 0 $data
}

# VIEW
write_timing_model -library_name ${name}_$corner -cell_name $name $folder/${name}_${corner}_$pass.lib

# DERATES
# The writer leaves the SDC's derates out. Every port is timed again from and to the clock port,
# without the derates as the view was written, with them, and with them and the SDC's driver on
# the clock port. merge_views.py moves the view's arcs by the difference. The driver's slow
# clock edge makes the clock-to-output and the hold checks longer, and its own delay is
# taken off again, since it lies outside the block.
set clock [get_clocks core_clk]
set ports [concat $data [all_outputs]]
unset_input_delay $data
set_input_delay 0 -clock $clock $data
unset_output_delay [all_outputs]
set_output_delay 0 -clock $clock [all_outputs]
set registers [all_registers -clock_pins]
# The timer gives the clock port itself no arrival, so the driver's delay is read at its loads.
set source [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {![llength $source]} {
  error "no load on the clock port's net"
}

proc port_timing {ports registers source} {
  set values {}
  set source_late 0
  set source_early 1e30
  foreach pin $source {
    set source_late [expr {max($source_late, [get_property $pin arrival_max_rise])}]
    set source_early [expr {min($source_early, [get_property $pin arrival_min_rise])}]
  }
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    dict set values [get_full_name $port] \
      [list [get_property $pin slack_max] [get_property $pin slack_min] $late $early $source_late $source_early]
  }
  # Clock arrival at the registers, for the view's clock tree arcs
  set late 0
  set early 1e30
  foreach pin $registers {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
  }
  dict set values clk [list INF INF $late $early $source_late $source_early]
  return $values
}

set derated [port_timing $ports $registers $source]
unset_timing_derate
set plain [port_timing $ports $registers $source]
set handle [open $::env(HANDOFF_SDC)]
foreach command [regexp -all -inline -line {^set_timing_derate .*$} [read $handle]] {
  eval $command
}
close $handle
::handoff_set_driving_cell {*}$::handoff_driver [get_ports clk]
set driven [port_timing $ports $registers $source]

set handle [open $folder/${name}_${corner}_${pass}_derates.tsv w]
set header port
foreach side {plain derated driven} {
  foreach column {setup hold late early source_late source_early} {
    lappend header ${column}_$side
  }
}
puts $handle [join $header \t]
foreach port [dict keys $plain] {
  puts $handle [join [concat $port [dict get $plain $port] [dict get $derated $port] [dict get $driven $port]] \t]
}
close $handle
puts "handoff: $name $corner timing model, $pass pass, derates measured at [llength $ports] ports"
