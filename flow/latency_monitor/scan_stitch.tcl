# The reset synchronizer's flops have an asynchronous reset, so they are no scan flops and never
# end a chain.
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
scan_stitch {16 17 18 19} scan_en scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt
estimate_parasitics -placement
