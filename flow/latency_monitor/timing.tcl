# Timing of a top database at one corner and mode, as signoff reads it: the mode's own SDC,
# propagated clocks once the tree is built.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set stage [lindex [split [file tail $::env(TOP_ODB)] _] 0]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [file tail $::env(TIMING_SDC)] [file tail $::env(TOP_ODB)] $wns $tns $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
