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
proc ::set_driving_cell {args} {}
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
puts "handoff: $name $corner timing model, $pass pass"
