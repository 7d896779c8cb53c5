source $::env(PROJECT_ROOT)/flow/common/scan.tcl
scan_stitch {0 1 2 3} scan_en scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt
estimate_parasitics -placement
