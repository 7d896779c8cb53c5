# Sign-off's reference register for the port budgets, read from its effective constraints of one
# mode and corner. It must be one of the top's own registers.
proc signoff_reference_pin {file partitions} {
  set handle [open $file]
  set named {}
  foreach {- name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $handle]] {
    lappend named $name
  }
  close $handle
  set named [lsort -unique $named]
  if {[llength $named] != 1} {
    error "$file names [llength $named] reference registers, not one"
  }
  set pin [lindex $named 0]
  if {[lindex [split $pin /] 0] in $partitions} {
    error "$pin lies in a partition, not among the top's own registers"
  }
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "$pin is no pin of the netlist"
  }
  return $pin
}
