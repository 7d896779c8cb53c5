set side $::env(PORT_SIDE)

suppress_msg 1212
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
if {$::env(PORT_EARLY_LIB) ne ""} {
  read_liberty -min $::env(PORT_EARLY_LIB)
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)

# CONSTRAINTS
# The hand-off SDC with every budget counted from the clock port rather than from a register
# inside, which the view doesn't have, and with scan_en free under its four-cycle paths, as
# when the view was written. The view carries the derates in its arcs, so its session derates
# everything but the view's own cell, as an integrator's would.
set handle [open $::env(PORT_SDC)]
set text [read $handle]
close $handle
regsub -all {\s+-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
regsub -all -line {^set_case_analysis 0 \[get_ports \{scan_en\}\]$} $text {} text
if {$side eq "view"} {
  regsub -all -line {^current_design .*$} $text {} text
  append text "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */$::env(PORT_VIEW_CELL)\]\n"
  append text "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */$::env(PORT_VIEW_CELL)\]\n"
}
append text "set_multicycle_path -setup 4 -from \[get_ports {scan_en}\]\n"
append text "set_multicycle_path -hold 3 -from \[get_ports {scan_en}\]\n"
set sdc $::env(PORT_WORK)/$side.sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $sdc

if {$side eq "netlist"} {
  read_spef $::env(PORT_SPEF)
}

# SLACK AT EACH PORT
set handle [open $::env(PORT_OUT) w]
puts $handle "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  # A port that reaches no cell has no path, whatever slack the timer shows on it.
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    set setup untimed
    set hold untimed
  }
  puts $handle "[get_full_name $port]\t[get_property $port direction]\t$setup\t$hold"
}
close $handle
puts "ports: [llength [all_inputs]] inputs and [llength [all_outputs]] outputs timed on the $side"
