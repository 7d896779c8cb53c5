export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/table_stage/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/table_stage/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# CTS_ARGS replaces the stock arguments, so the clustering settings are given as flags. The tree
# builder's dummy loads are left out: they are inverters that drive nothing, 144 of them in the
# partition of release 1.1.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 -buf_list BUFx12f_ASAP7_75t_SL -dont_use_dummy_load
