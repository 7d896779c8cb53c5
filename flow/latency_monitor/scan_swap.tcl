source $::env(PROJECT_ROOT)/flow/common/scan.tcl
scan_swap_flops scan_en
