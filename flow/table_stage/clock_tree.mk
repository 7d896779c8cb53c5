export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/table_stage/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/table_stage/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
