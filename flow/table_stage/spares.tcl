# SPARE CELLS
# Denser at the configuration registers and at the release masks and match results of the
# bucket checks, where late changes usually fall.
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
spare_cells {
  p0_enable* p0_age_limit* p1_enable* p1_window_*
  p1_range* p1_same_p2* p1_valid_p* p2_room* p2_started* p2_stale* p2_evicted*
  p2_fallback_mask* p2_took_mask* p2_ahead_took* p2_valid_before* p2_valid_after* p3_valid_after*
} 22 0.015 $::env(REPORTS_DIR)/spares.rpt
