# Abstract and timing view of the partition for the top, one corner and one pass a session: with
# several corners loaded, the fast view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set pass $::env(VIEW_PASS)
set folder $::env(VIEW_FOLDER)
set source $::env(VIEW_SOURCE)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $source
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CONSTRAINTS
# No driver on any port. The view writer counts a driver into every arc, and on a data input it
# adds a buffer delay to the hold check that the top's own wire already has. Scan enable is left
# free, so that the view keeps the scan arcs for both modes of the top.
set ::env(TIMING_VIEWS) 1
set ::env(SCAN_ENABLE_FREE) 1
set stage [lindex [split [file tail $source] _] 0]
set ::clock_tree_built [expr {$stage >= 4}]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TABLE_STAGE_SDC)

set parasitics [file rootname $source].spef
if {$stage >= 6 && [file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# INPUT EDGES
# Setup and hold are written as single values, so each pass takes the edge that makes its checks
# pessimistic: setup at the top's data slew limit, which the merged view then sets as the inputs'
# max_transition, and hold at a sharp data edge against a clock edge slower than the top's chains
# deliver (15 to 17 ps).
set data [all_inputs -no_clocks]
if {$pass eq "setup"} {
  set_input_transition $::env(VIEW_DATA_SLEW) $data
} else {
  set_input_transition 5 $data
  set_input_transition 20 [get_ports clk]
  set_load 0 $data
}

# VIEWS
# Nothing is timed ahead of the writer, since a timing update in the same session moves the
# output arcs that it writes (8.8 ps on room at SS).
write_timing_model -library_name table_stage_$corner -cell_name table_stage $folder/table_stage_${corner}_$pass.lib
if {$pass eq "hold"} {
  puts "views: $corner hold checks from $source"
  exit
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/table_stage.lef
}

# INSERTION DELAY
# The mean clock arrival at the partition's registers, 0 before its tree is built.
set insertion [mean_clock_arrival core_clk]
set handle [open $folder/insertion_$corner.txt w]
puts $handle [format %.1f $insertion]
close $handle
puts "views: $corner insertion delay $insertion ps from $source"
