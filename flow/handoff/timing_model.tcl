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

# The view writer would count a driver on the clock port into every arc. The top's SDCs drive
# every input, the clock too, so the clock ports are taken out of each set_driving_cell here.
set clock_ports {}
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  set data [lmap port [all_inputs -no_clocks] {get_name $port}]
  set ports [lmap port [lindex $args end] {
    if {[get_name $port] ni $data} {
      lappend ::clock_ports [get_name $port]
      continue
    }
    set port
  }]
  if {[llength $ports]} {
    ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(HANDOFF_SDC)

# PARASITICS
# Read after the constraints on purpose. The port budgets time the design while the SDC is
# read, and with parasitics already loaded the model then counts the ports' set_load into the
# pin capacitance and moves the constraint arcs by some 55 ps.
read_spef $::env(HANDOFF_SPEF)

# VIEW
write_timing_model -library_name ${name}_$corner -cell_name $name $folder/${name}_$corner.lib
puts "handoff: $name $corner timing model, driver dropped on [expr {[llength $clock_ports] ? [lsort -unique $clock_ports] : {no port}}]"
