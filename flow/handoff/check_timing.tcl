suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
puts "check: libraries read"

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_NAME)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ANALYSIS
# Timed as signoff times: on-chip variation, recovery, removal and clock gating checks. None of
# them is a constraint, so the SDC can't carry them.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# A driver whose net has no load, such as a clock tree's dummy load, has no SPEF net and is
# counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
proc pins_on_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [[lindex $pin 0] net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net in {"" NULL}} {
    return 1
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet $name]]}
}
set loaded 0
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  # A name that can't be found again counts as loaded, so that it fails.
  if {[pins_on_net $name] != 1} {
    incr loaded
    puts "check: unannotated $name"
  } else {
    incr bare
  }
}
puts "check: unannotated drivers $loaded with a load, $bare without"

# FIGURES
puts [format "check: worst setup %.6f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "check: worst hold %.6f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
puts "check: end"
