set name $::env(HANDOFF_NAME)
set folder $::env(HANDOFF_FOLDER)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode SDCs place the port budgets against a register picked by a helper of the sign-off
# tool, which the receiving team doesn't have. They go out as written by the timer, with that
# register named.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(HANDOFF_SDC)
set sdc [file tail $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $folder/$sdc
puts "handoff: $sdc for $name, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
