export DESIGN_NAME = table_stage
export DESIGN_NICKNAME = table_stage
export PLATFORM = asap7

# DESIGN
export VERILOG_FILES = $(TABLE_STAGE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/table_stage.sdc
export TABLE_STAGE_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 1.1
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/table_stage/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/table_stage/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/table_stage/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/table_stage/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/table_stage/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/table_stage/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/table_stage/supply.tcl

# LATER STAGES
# Settings of the clock tree and routing stages are kept apart, so that a change there
# reruns those stages only.
include $(PROJECT_ROOT)/flow/table_stage/clock_tree.mk
include $(PROJECT_ROOT)/flow/table_stage/routing.mk
