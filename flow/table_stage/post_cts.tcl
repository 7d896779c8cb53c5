# Port budgets count from the tree's mean arrival, so the constraints are read again now that
# the tree is built. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(TABLE_STAGE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
