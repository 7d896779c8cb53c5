# The stock flow repairs only slew and load before the tree. A setup pass here brings the
# port paths that the budgets bind (room, results) near their targets before the tree is built.
repair_timing -setup -skip_last_gasp -verbose

source $::env(PROJECT_ROOT)/flow/table_stage/spares.tcl
