export DESIGN_NAME = latency_monitor
export DESIGN_NICKNAME = latency_monitor
export PLATFORM = asap7

# DESIGN
# table_stage is a hardened block here, a black box that its abstract and timing views resolve.
# Synthesis takes the black box from its RTL rather than its Liberty view, because the front end
# puts every parameter of the instance on the cell, which a Liberty cell doesn't declare.
export VERILOG_FILES = $(LATENCY_MONITOR_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/latency_monitor.sdc
export LATENCY_MONITOR_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1
export TABLE_STAGE_LEF = $(TABLE_STAGE_VIEWS)/table_stage.lef
export TABLE_STAGE_INSERTION = $(TABLE_STAGE_VIEWS)/table_stage_insertion.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TABLE_STAGE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_BLACKBOXES = table_stage
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/latency_monitor/synth_canonicalize.tcl
export ADDITIONAL_GDS = $(TABLE_STAGE_GDS)
# The macro has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(TABLE_STAGE_VIEWS)/table_stage_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(TABLE_STAGE_VIEWS)/table_stage_fast.lib

# FLOORPLAN
# The outline follows from the partition's size and the revision.
OUTLINE = tclsh $(PROJECT_ROOT)/flow/latency_monitor/outline.tcl $(TABLE_STAGE_LEF) $(REVISION)
export DIE_AREA = $(shell $(OUTLINE) die)
export CORE_AREA = $(shell $(OUTLINE) core)
export REVISION
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/latency_monitor/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/latency_monitor/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/latency_monitor/pdn.tcl

# PLACEMENT
# north is placed as densely as base. At 0.40 its logic spread along the whole strip and global
# route read setup at -147 ps, against -19 ps at 0.55 with the macros west of the event pins.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/latency_monitor/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/latency_monitor/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/latency_monitor/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/latency_monitor/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/latency_monitor/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The stock BUFx24 tree in RVT put the registers' mean arrival at 405 ps; the partition's
# buffer serves the top as well. Global route takes the leaf nets on the signal layers, and
# north's strip is crowded: one leaf net of 22 registers over 40 um, split between the strip and
# a channel, detoured on M2 and M3 and read 880 ps of slew at FF. North's clusters are half as
# wide. CTS_ARGS replaces the stock arguments, so these are given as flags. The tree builder's
# dummy loads, inverters that drive nothing, are left out.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(if $(filter north,$(REVISION)),15,30) \
  -sink_clustering_max_diameter $(if $(filter north,$(REVISION)),20,40) \
  -buf_list BUFx12f_ASAP7_75t_SL -dont_use_dummy_load
# Margins of the flow's repairs. The first routed base read setup -34.5 ps at global route and
# -22.9 ps in the final report, hold -11.7 ps and 57 slew misses (up to 0.406 ns against 0.32)
# at sign-off: the repairs after the tree and global route aim past zero by these margins.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# ROUTING
# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/latency_monitor/clock_wires.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/latency_monitor/trunk_guides.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/latency_monitor/final_report.tcl
