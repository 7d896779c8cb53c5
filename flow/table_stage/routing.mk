export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/table_stage/clock_wires.tcl
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 10
