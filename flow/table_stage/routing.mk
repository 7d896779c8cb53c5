export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/table_stage/clock_wires.tcl
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 10
# The scan enable's fanout to the valid array read 0.30 ns of slew at global route and 0.39 ns
# once extracted, against 0.32, so the repair after global route keeps a margin.
export SLEW_MARGIN = 20
