# One corner a session: with several loaded, the fast view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set source $::env(VIEW_SOURCE)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $source
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CONSTRAINTS
# No driver on the clock port, since the view writer would count that cell into every arc.
# Scan enable stays free, so that the view keeps the scan arcs for both modes of the top.
set ::env(TIMING_VIEWS) 1
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(TABLE_STAGE_SDC)

# PARASITICS
if {[string match {[56]_*} [file tail $source]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $folder/table_stage_$corner.spef
  read_spef $folder/table_stage_$corner.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
file mkdir $folder
write_timing_model -library_name table_stage_$corner -cell_name table_stage $folder/table_stage_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/table_stage.lef
}

set insertion [mean_clock_arrival core_clk]
set handle [open $folder/insertion_$corner.txt w]
puts $handle [format %.1f $insertion]
close $handle
puts "views: $corner, mean clock arrival $insertion ps, from $source"
