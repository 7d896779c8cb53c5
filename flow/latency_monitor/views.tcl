# Abstract and timing view of the partition for the top, one corner a session: with several
# corners loaded, the fast view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set source $::env(VIEW_SOURCE)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $source
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The partition's constraints without a driver on the clock port, since the view writer would
# count that cell into every arc. Scan enable is left free, so that the view keeps the scan
# arcs for both modes of the top.
set ::env(TIMING_VIEWS) 1
set ::env(SCAN_ENABLE_FREE) 1
set stage [lindex [split [file tail $source] _] 0]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TABLE_STAGE_SDC)

set parasitics [file rootname $source].spef
if {$stage >= 6 && [file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name table_stage_$corner -cell_name table_stage $folder/table_stage_$corner.lib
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
