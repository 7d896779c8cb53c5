PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

# TABLE STAGE SOURCES
TABLE_STAGE_JSON := $(PROJECT_ROOT)/designs/table_stage.json
ifneq ($(wildcard $(TABLE_STAGE_JSON)),)
TABLE_STAGE_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' $(TABLE_STAGE_JSON))
else
TABLE_STAGE_FILES := rtl/latency_monitor_pkg.sv rtl/sram_2p_128x64.sv rtl/clock_gate.sv rtl/table_stage.sv
endif
TABLE_STAGE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(TABLE_STAGE_FILES))

TABLE_STAGE_WORK ?= $(PROJECT_ROOT)/build/table_stage
TABLE_STAGE_CONFIG := $(PROJECT_ROOT)/flow/table_stage/config.mk
TABLE_STAGE_RESULTS = $(TABLE_STAGE_WORK)/results/asap7/table_stage/base
TABLE_STAGE_LOGS = $(TABLE_STAGE_WORK)/logs/asap7/table_stage/base
TABLE_STAGE_STAMPS = $(TABLE_STAGE_WORK)/stamps
STAGE_PLACED_ODB = $(TABLE_STAGE_RESULTS)/3_place.odb

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line. Synthesis
# maps every flop to DFFHQx4, which has no scan twin, unless it is barred here. Once the flops
# are swapped, the scan flops may be sized like any other cell.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ASAP7_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# ORFS's do- steps declare no order among themselves, so its goals run one at a time even
# under make -j (do-gds once started before do-finish had written the DEF).
table_stage_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TABLE_STAGE_CONFIG) WORK_HOME=$(TABLE_STAGE_WORK) FLOW_VARIANT=base \
  PROJECT_ROOT=$(PROJECT_ROOT) TABLE_STAGE_RTL="$(TABLE_STAGE_RTL)" \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(1)"

# STAGE INPUTS
# A stage's stamp is named by a hash of the content of its inputs and of the stage before it,
# so a stage runs again when a file's content changes, whatever its date.
content_hash = $(firstword $(shell cd $(PROJECT_ROOT) && { echo '$(2)'; cat $(1); } | sha1sum))
need_files = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error missing input $(file))))

TABLE_STAGE_SYNTH_INPUTS = $(TABLE_STAGE_RTL) $(TABLE_STAGE_CONFIG) \
  $(PROJECT_ROOT)/constraints/table_stage.sdc
TABLE_STAGE_FLOORPLAN_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/,table_stage/pins.tcl \
  table_stage/scan_swap.tcl table_stage/macros.tcl table_stage/pdn.tcl common/scan.tcl)
TABLE_STAGE_PLACE_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/table_stage/,scan_stitch.tcl place_repair.tcl spares.tcl \
  supply.tcl) $(PROJECT_ROOT)/flow/common/spares.tcl
TABLE_STAGE_CTS_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/table_stage/,clock_tree.mk pre_cts.tcl post_cts.tcl)
TABLE_STAGE_ROUTE_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/table_stage/,routing.mk clock_wires.tcl)
TABLE_STAGE_FINAL_INPUTS = $(PROJECT_ROOT)/flow/common/fixed_dates.py

TABLE_STAGE_SYNTH_HASH = $(call content_hash,$(TABLE_STAGE_SYNTH_INPUTS),$(ASAP7_DONT_USE) $(ASAP7_LAYOUT_DONT_USE) $(FLOW_HOME))
TABLE_STAGE_FLOORPLAN_HASH = $(call content_hash,$(TABLE_STAGE_FLOORPLAN_INPUTS),$(TABLE_STAGE_SYNTH_HASH))
TABLE_STAGE_PLACE_HASH = $(call content_hash,$(TABLE_STAGE_PLACE_INPUTS),$(TABLE_STAGE_FLOORPLAN_HASH))
TABLE_STAGE_CTS_HASH = $(call content_hash,$(TABLE_STAGE_CTS_INPUTS),$(TABLE_STAGE_PLACE_HASH))
TABLE_STAGE_ROUTE_HASH = $(call content_hash,$(TABLE_STAGE_ROUTE_INPUTS),$(TABLE_STAGE_CTS_HASH))
TABLE_STAGE_FINAL_HASH = $(call content_hash,$(TABLE_STAGE_FINAL_INPUTS),$(TABLE_STAGE_ROUTE_HASH))

# STAGES
# $(1) stage, $(2) stage before it, $(3) ORFS targets
define table_stage_step
.PHONY: table_stage-$(1)
table_stage-$(1): $$(TABLE_STAGE_STAMPS)/$(1).$$(TABLE_STAGE_$(call upper,$(1))_HASH)

$$(TABLE_STAGE_STAMPS)/$(1).$$(TABLE_STAGE_$(call upper,$(1))_HASH): \
    | $(if $(2),$$(TABLE_STAGE_STAMPS)/$(2).$$(TABLE_STAGE_$(call upper,$(2))_HASH))
	$$(call need_files,$$(TABLE_STAGE_$(call upper,$(1))_INPUTS))
	rm -f $$(TABLE_STAGE_STAMPS)/$(1).*
	$$(call table_stage_orfs,$(if $(filter synth floorplan,$(1)),$$(ASAP7_DONT_USE),$$(ASAP7_LAYOUT_DONT_USE))) $(3)
	mkdir -p $$(TABLE_STAGE_STAMPS)
	touch $$@
endef
upper = $(shell echo $(1) | tr a-z A-Z)

$(eval $(call table_stage_step,synth,,clean_synth do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call table_stage_step,floorplan,synth,do-floorplan))
$(eval $(call table_stage_step,place,floorplan,do-place))
$(eval $(call table_stage_step,cts,place,do-cts))
$(eval $(call table_stage_step,route,cts,do-route))
$(eval $(call table_stage_step,final,route,do-finish do-gds \
  && $$(PYTHON) $$(PROJECT_ROOT)/flow/common/fixed_dates.py $$(TABLE_STAGE_RESULTS)/6_final.gds $$(TABLE_STAGE_RESULTS)/6_final.spef))

# CHECKS
TABLE_STAGE_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  TABLE_STAGE_CONFIG=$(TABLE_STAGE_CONFIG) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: table_stage-check-floorplan
CHECK_STAGE_ODB ?= $(STAGE_PLACED_ODB)
table_stage-check-floorplan:
	$(TABLE_STAGE_CHECK_ENV) $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --odb $(CHECK_STAGE_ODB) --config $(TABLE_STAGE_CONFIG) \
	  --work $(TABLE_STAGE_WORK)/check

ASAP7_SLOW_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: table_stage-check-setup
table_stage-check-setup:
	mkdir -p $(TABLE_STAGE_WORK)/check
	cd $(TABLE_STAGE_WORK)/check && SCAN_ENABLE_FREE=1 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  CHECK_ODB=$(TABLE_STAGE_RESULTS)/3_place.odb CHECK_LIBS="$(ASAP7_SLOW_LIBS)" \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/table_stage.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log setup.log \
	  $(PROJECT_ROOT)/flow/common/check_setup.tcl >/dev/null
	grep '^CHECK PASS' $(TABLE_STAGE_WORK)/check/setup.log

.PHONY: table_stage-timing-place
table_stage-timing-place:
	mkdir -p $(TABLE_STAGE_WORK)/check
	cd $(TABLE_STAGE_WORK)/check && SCAN_ENABLE_FREE=1 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  CHECK_ODB=$(STAGE_PLACED_ODB) CHECK_LIBS="$(ASAP7_SLOW_LIBS)" \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/table_stage.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log timing_place.log \
	  $(PROJECT_ROOT)/flow/common/report_timing.tcl >/dev/null
	grep -A1 '^wns\|^tns' $(TABLE_STAGE_WORK)/check/timing_place.log

.PHONY: ci-table_stage-place
ci-table_stage-place: table_stage-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) table_stage-check-setup
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) table_stage-check-floorplan

# Each bad case in tests/cases must fail the check on the item that its first line names.
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	mkdir -p $(TABLE_STAGE_WORK)/check
	@for config in $(PROJECT_ROOT)/tests/cases/check_floorplan_*.mk; do \
	  expect=$$(sed -n 's/^# expect: *//p' $$config); \
	  log=$(TABLE_STAGE_WORK)/check/selftest_$$(basename $$config .mk).log; \
	  if $(TABLE_STAGE_CHECK_ENV) $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py \
	      --odb $(STAGE_PLACED_ODB) --config $$config --work $(TABLE_STAGE_WORK)/check >$$log 2>&1; then \
	    echo "check_floorplan passed the bad case $$config"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$expect:" $$log; then \
	    echo "check_floorplan failed $$config, but not on $$expect (see $$log)"; exit 1; \
	  fi; \
	  echo "check_floorplan failed $$config on $$expect, as it must"; \
	done

.PHONY: table_stage-clean
table_stage-clean:
	rm -rf $(TABLE_STAGE_WORK)

.PHONY: table_stage-image table_stage-image-final
table_stage-image:
	mkdir -p $(PROJECT_ROOT)/runs
	IMAGE_ODB=$(STAGE_PLACED_ODB) IMAGE_PNG=$(PROJECT_ROOT)/runs/table_stage_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/common/layout_image.tcl

table_stage-image-final:
	mkdir -p $(PROJECT_ROOT)/runs
	IMAGE_ODB=$(TABLE_STAGE_RESULTS)/6_final.odb IMAGE_PNG=$(PROJECT_ROOT)/runs/table_stage_route.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/common/layout_image.tcl
