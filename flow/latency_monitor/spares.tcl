# SPARE CELLS
# Denser at the collector and its counters, the configuration registers and the flow-state
# update, where late changes usually fall.
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
spare_cells {
  u_collector.* u_config_registers.* u_flow_state.s3_* u_flow_state.w1_*
} 22 0.015 $::env(REPORTS_DIR)/spares.rpt
