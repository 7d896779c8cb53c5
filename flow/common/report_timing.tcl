source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CHECK_TREE)]} {
  set ::clock_tree_built 1
}
source $::env(CHECK_SDC)
estimate_parasitics -placement

report_units
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_clock_min_period
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
