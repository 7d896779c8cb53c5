# Setup repair at the placement, with ideal clocks, so that the placed timing is read after it.
# It works on the functional paths alone: shift paths have 4 ns, and the partition's placed view
# puts a setup on its scan_en pin that the top cannot meet at 943 ps. Hold waits for the tree.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
