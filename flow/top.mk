TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
TOP_THREADS ?= 4
REVISION ?= base
REVISIONS := base north

ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION must be one of $(REVISIONS))
endif

# TOP SOURCES
# table_stage is hardened. Its RTL stays in the list for its ports and parameters, and synthesis
# takes it as a black box because its Liberty view is among the flow's libraries.
TOP_JSON := $(TOP_ROOT)/designs/latency_monitor.json
ifneq ($(wildcard $(TOP_JSON)),)
TOP_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' $(TOP_JSON))
else
TOP_FILES := rtl/latency_monitor_pkg.sv rtl/clock_gate.sv rtl/sram_2p_128x64.sv rtl/table_stage.sv \
  rtl/reset_synchronizer.sv rtl/latency_monitor.sv
endif
LATENCY_MONITOR_RTL ?= $(addprefix $(TOP_ROOT)/,$(TOP_FILES))

TOP_WORK ?= $(TOP_ROOT)/build/latency_monitor
TOP_CONFIG := $(TOP_ROOT)/flow/latency_monitor/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/latency_monitor/$(REVISION)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/latency_monitor/$(REVISION)
TOP_STAMPS = $(TOP_WORK)/stamps/$(REVISION)

# PARTITION VIEWS
# Written from the routed partition when it exists, else from the placed one.
TABLE_STAGE_WORK ?= $(TOP_ROOT)/build/table_stage
TABLE_STAGE_RESULTS ?= $(TABLE_STAGE_WORK)/results/asap7/table_stage/base
TABLE_STAGE_VIEWS ?= $(TOP_WORK)/views
TABLE_STAGE_SOURCE ?= $(firstword $(wildcard $(TABLE_STAGE_RESULTS)/6_final.odb) $(TABLE_STAGE_RESULTS)/3_place.odb)
TABLE_STAGE_GDS ?= $(wildcard $(TABLE_STAGE_RESULTS)/6_final.gds)
# The partition's chain lengths, which the top's stitch balances its own chains against.
SCAN_STAGE_REPORT ?= $(subst /results/,/reports/,$(TABLE_STAGE_RESULTS))/scan_chains.txt
export SCAN_STAGE_REPORT

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line. Synthesis
# maps every flop to DFFHQx4, which has no scan twin, unless it is barred here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS's do- steps declare no order among themselves, so its goals run one at a time even
# under make -j (do-gds once started before do-finish had written the DEF).
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(REVISION) REVISION=$(REVISION) \
  PROJECT_ROOT=$(TOP_ROOT) LATENCY_MONITOR_RTL="$(LATENCY_MONITOR_RTL)" \
  TABLE_STAGE_VIEWS=$(TABLE_STAGE_VIEWS) TABLE_STAGE_GDS="$(TABLE_STAGE_GDS)" \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

# STAGE INPUTS
# A stage's stamp is named by a hash of the content of its inputs and of the stage before it,
# so a stage runs again when a file's content changes, whatever its date.
top_hash = $(firstword $(shell { echo '$(2)'; cat $(1) 2>/dev/null; } | sha1sum))
top_need = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error missing input $(file))))
TOP_FLOW := $(TOP_ROOT)/flow/latency_monitor

TOP_VIEW_FILES = $(addprefix $(TABLE_STAGE_VIEWS)/,table_stage.lef table_stage_slow.lib table_stage_fast.lib \
  table_stage_insertion.tcl)
TOP_SYNTH_INPUTS = $(LATENCY_MONITOR_RTL) $(TOP_CONFIG) $(TOP_ROOT)/constraints/latency_monitor.sdc \
  $(TOP_FLOW)/synth_canonicalize.tcl \
  $(TOP_VIEW_FILES)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl trunk_plan.tcl scan_swap.tcl pdn.tcl) \
  $(TOP_ROOT)/flow/common/scan.tcl
TOP_PLACE_INPUTS = $(addprefix $(TOP_FLOW)/,scan_stitch.tcl spares.tcl place_repair.tcl) \
  $(TOP_ROOT)/flow/common/spares.tcl $(SCAN_STAGE_REPORT)
TOP_CTS_INPUTS = $(addprefix $(TOP_FLOW)/,pre_cts.tcl post_cts.tcl)
TOP_ROUTE_INPUTS = $(TOP_FLOW)/clock_wires.tcl $(TOP_FLOW)/trunk_guides.tcl
TOP_FINAL_INPUTS = $(TOP_FLOW)/final_report.tcl $(TOP_ROOT)/flow/common/fixed_dates.py

TOP_SYNTH_HASH = $(call top_hash,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE) $(FLOW_HOME))
TOP_FLOORPLAN_HASH = $(call top_hash,$(TOP_FLOORPLAN_INPUTS),$(REVISION) $(TOP_SYNTH_HASH))
TOP_PLACE_HASH = $(call top_hash,$(TOP_PLACE_INPUTS),$(TOP_FLOORPLAN_HASH))
TOP_CTS_HASH = $(call top_hash,$(TOP_CTS_INPUTS),$(TOP_PLACE_HASH))
TOP_ROUTE_HASH = $(call top_hash,$(TOP_ROUTE_INPUTS),$(TOP_CTS_HASH))
TOP_FINAL_HASH = $(call top_hash,$(TOP_FINAL_INPUTS),$(TOP_ROUTE_HASH))

# STAGES
# $(1) stage, $(2) stage before it, $(3) ORFS targets
define top_step
.PHONY: latency_monitor-$(1)
latency_monitor-$(1): $$(TOP_STAMPS)/$(1).$$(TOP_$(2)_HASH)

$$(TOP_STAMPS)/$(1).$$(TOP_$(2)_HASH): $(if $(4),$$(TOP_STAMPS)/$(4).$$(TOP_$(5)_HASH))
	$$(call top_need,$$(TOP_$(2)_INPUTS))
	rm -f $$(TOP_STAMPS)/$(1).*
	$$(TOP_ORFS) $(3)
	mkdir -p $$(TOP_STAMPS)
	touch $$@
endef

$(eval $(call top_step,synth,SYNTH,clean_synth do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call top_step,floorplan,FLOORPLAN,clean_floorplan do-floorplan,synth,SYNTH))
$(eval $(call top_step,place,PLACE,clean_place do-place,floorplan,FLOORPLAN))
$(eval $(call top_step,cts,CTS,clean_cts do-cts,place,PLACE))
$(eval $(call top_step,route,ROUTE,clean_route do-route,cts,CTS))
$(eval $(call top_step,final,FINAL,clean_finish do-finish do-gds \
  && $$(PYTHON) $$(TOP_ROOT)/flow/common/fixed_dates.py $$(TOP_RESULTS)/6_final.gds $$(TOP_RESULTS)/6_final.spef,route,ROUTE))

# PARTITION VIEWS
# One corner a session, from the partition's constraints without a driver on the clock port.
TOP_VIEW_LIBS = $(shell $(TOP_ORFS) --eval 'print-libs: ; @echo $$($(1)_LIB_FILES)' print-libs \
  | tr ' ' '\n' | grep -v table_stage_ | tr '\n' ' ')
# signoff also reads a typical view; the flow itself has no typical corner.
TOP_TYPICAL_LIBS = $(shell $(TOP_ORFS) --eval 'print-libs: ; @echo $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib' print-libs)
TABLE_STAGE_SOURCE_HASH = $(call top_hash,$(TABLE_STAGE_SOURCE) $(TOP_FLOW)/views.tcl \
  $(TOP_ROOT)/flow/common/merge_views.py $(TOP_ROOT)/constraints/table_stage.sdc,views $(VIEW_DATA_SLEW))

# The top's data slew limit (constraints, DATA SLEW). The views' setup checks are written at it.
VIEW_DATA_SLEW := 320

.PHONY: latency_monitor-views
latency_monitor-views: $(TABLE_STAGE_VIEWS)/stamp.$(TABLE_STAGE_SOURCE_HASH)

$(TABLE_STAGE_VIEWS)/stamp.$(TABLE_STAGE_SOURCE_HASH):
	$(call top_need,$(TABLE_STAGE_SOURCE) $(TOP_ROOT)/constraints/table_stage.sdc)
	rm -f $(TABLE_STAGE_VIEWS)/stamp.*
	mkdir -p $(TABLE_STAGE_VIEWS)
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs='$(call TOP_VIEW_LIBS,SLOW)' ;; \
	    typical) libs='$(TOP_TYPICAL_LIBS)' ;; \
	    fast) libs='$(call TOP_VIEW_LIBS,FAST)' ;; \
	  esac; \
	  for pass in setup hold; do \
	    VIEW_CORNER=$$corner VIEW_PASS=$$pass VIEW_LIBS="$$libs" VIEW_SOURCE=$(TABLE_STAGE_SOURCE) \
	    VIEW_FOLDER=$(TABLE_STAGE_VIEWS) VIEW_DATA_SLEW=$(VIEW_DATA_SLEW) \
	    TABLE_STAGE_SDC=$(TOP_ROOT)/constraints/table_stage.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TABLE_STAGE_VIEWS)/$${corner}_$$pass.log \
	      $(TOP_FLOW)/views.tcl >/dev/null || exit 1; \
	    grep '^views:' $(TABLE_STAGE_VIEWS)/$${corner}_$$pass.log || exit 1; \
	  done; \
	  $(PYTHON) $(TOP_ROOT)/flow/common/merge_views.py --delay $(TABLE_STAGE_VIEWS)/table_stage_$${corner}_setup.lib \
	    --setup $(TABLE_STAGE_VIEWS)/table_stage_$${corner}_setup.lib --hold $(TABLE_STAGE_VIEWS)/table_stage_$${corner}_hold.lib \
	    --max-transition $(VIEW_DATA_SLEW) --out $(TABLE_STAGE_VIEWS)/table_stage_$$corner.lib || exit 1; \
	done
	printf 'set ::table_stage_insertion {slow %s fast %s}\n' $$(cat $(TABLE_STAGE_VIEWS)/insertion_slow.txt) \
	  $$(cat $(TABLE_STAGE_VIEWS)/insertion_fast.txt) >$(TABLE_STAGE_VIEWS)/table_stage_insertion.tcl
	touch $@

# REVISIONS AND POWER FEED
TOP_STAGE ?= 3_place
.PHONY: latency_monitor-compare
latency_monitor-compare:
	$(PYTHON) $(TOP_ROOT)/scripts/compare_revisions.py \
	  $(TOP_WORK)/results/asap7/latency_monitor/base/$(TOP_STAGE).odb \
	  $(TOP_WORK)/results/asap7/latency_monitor/north/$(TOP_STAGE).odb

.PHONY: latency_monitor-compare-selftest
latency_monitor-compare-selftest:
	$(PYTHON) $(TOP_ROOT)/scripts/compare_revisions.py $(TOP_ROOT)/tests/cases/compare_revisions_base.json \
	  $(TOP_ROOT)/tests/cases/compare_revisions_north.json >/dev/null
	@for bad in $(TOP_ROOT)/tests/cases/compare_revisions_bad_*.json; do \
	  status=0; \
	  $(PYTHON) $(TOP_ROOT)/scripts/compare_revisions.py $(TOP_ROOT)/tests/cases/compare_revisions_base.json \
	    $$bad >/dev/null 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "compare_revisions gave $$status on the bad case $$bad"; exit 1; fi; \
	  echo "compare_revisions failed on $$bad, as it must"; \
	done

.PHONY: latency_monitor-timing
latency_monitor-timing:
	mkdir -p $(TOP_REPORTS)
	for mode in latency_monitor latency_monitor_shift; do \
	  TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TIMING_SDC=$(TOP_ROOT)/constraints/$$mode.sdc \
	  TIMING_LIBS="$(call TOP_VIEW_LIBS,SLOW) $(TABLE_STAGE_VIEWS)/table_stage_slow.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TOP_REPORTS)/$$mode.$(TOP_STAGE).slow.log \
	    $(TOP_FLOW)/timing.tcl >/dev/null || exit 1; \
	  grep '^timing:' $(TOP_REPORTS)/$$mode.$(TOP_STAGE).slow.log; \
	done

.PHONY: latency_monitor-bumps
# The feed points go into the revision's sign-off configuration and are committed.
latency_monitor-bumps:
	mkdir -p $(TOP_REPORTS)
	cd $(TOP_REPORTS) && TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb REVISION=$(REVISION) \
	  BUMP_FILE=$(TOP_ROOT)/signoff/latency_monitor_bumps_$(REVISION).toml \
	  $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log bumps.log $(TOP_FLOW)/bumps.tcl

.PHONY: latency_monitor-images
latency_monitor-images:
	mkdir -p $(TOP_ROOT)/runs
	TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_IMAGE=$(TOP_ROOT)/runs/latency_monitor_$(REVISION)_$(TOP_STAGE).png \
	  $(OPENROAD) -python -exit -threads 1 $(TOP_FLOW)/image.py
	TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_CLOCK=1 \
	  TOP_IMAGE=$(TOP_ROOT)/runs/latency_monitor_$(REVISION)_$(TOP_STAGE)_clock.png \
	  $(OPENROAD) -python -exit -threads 1 $(TOP_FLOW)/image.py

.PHONY: latency_monitor-clean
latency_monitor-clean:
	rm -rf $(TOP_WORK)/results/asap7/latency_monitor/$(REVISION) $(TOP_WORK)/logs/asap7/latency_monitor/$(REVISION) \
	  $(TOP_WORK)/objects/asap7/latency_monitor/$(REVISION) $(TOP_REPORTS) $(TOP_STAMPS)

# ECO
# Repairs on the routed top, timed with sign-off's own parasitics of the routed database. The
# routed result is kept as 6_final_pre_eco.* beside a marker named by the final stage's hash, so
# that a later ECO starts again from the routed database, and a new final stage from its own.
# Each round runs signoff's extraction alone (--only parasitics, in a folder of its own) on the
# current 6_final, repairs, routes the touched nets, goes through the flow's report and GDS steps
# in the variant $(REVISION)_eco, and its results take the place of the revision's 6_final.*.
# Each round reads the last one's buffers and split leaves on their routed wires.
TOP_ECO_ROUNDS = 3
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/latency_monitor/$(REVISION)_eco
TOP_ECO_SIGNOFF = $(TOP_ROOT)/build/signoff/latency_monitor-$(REVISION)-eco-input
TOP_ECO_PARASITICS = $(TOP_ECO_SIGNOFF)/parasitics
TOP_ECO_HASH = $(call top_hash,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/trunk_guides.tcl,$(TOP_FINAL_HASH) $(TOP_ECO_ROUNDS) $(TOP_DONT_USE))
# The fill list of every Vt flavour in use, as the flow gives it.
TOP_FILL_CELLS = $(shell $(TOP_ORFS) --eval 'print-fill: ; @echo $$(FILL_CELLS)' print-fill)
TOP_ECO_ORFS = $(subst FLOW_VARIANT=$(REVISION),FLOW_VARIANT=$(REVISION)_eco,$(TOP_ORFS))

.PHONY: latency_monitor-eco latency_monitor-eco-round
latency_monitor-eco: $(TOP_STAMPS)/eco.$(TOP_ECO_HASH)

$(TOP_STAMPS)/eco.$(TOP_ECO_HASH): $(TOP_STAMPS)/final.$(TOP_FINAL_HASH)
	$(call top_need,$(TOP_FLOW)/eco.tcl)
	rm -f $(TOP_STAMPS)/eco.*
	cd $(TOP_RESULTS) && if [ -f pre_eco.$(TOP_FINAL_HASH) ]; then \
	  for file in 6_final_pre_eco.*; do cp $$file $${file/6_final_pre_eco/6_final}; done; \
	else \
	  rm -f 6_final_pre_eco.* pre_eco.*; \
	  for file in 6_final.*; do cp $$file $${file/6_final/6_final_pre_eco}; done; \
	  touch pre_eco.$(TOP_FINAL_HASH); \
	fi
	for round in $$(seq $(TOP_ECO_ROUNDS)); do \
	  echo "eco: round $$round of $(TOP_ECO_ROUNDS)"; \
	  $(MAKE) --no-print-directory latency_monitor-eco-round REVISION=$(REVISION) TOP_THREADS=$(TOP_THREADS) || exit 1; \
	done
	mkdir -p $(TOP_STAMPS)
	touch $@

# One round on the current 6_final.*.
latency_monitor-eco-round:
	cd $(TOP_ROOT) && signoff run signoff/latency_monitor.toml -D revision=$(REVISION) -j $(TOP_THREADS) \
	  --only parasitics --out $(TOP_ECO_SIGNOFF) || true
	for spef in SS FF; do \
	  [ -s $(TOP_ECO_PARASITICS)/$$spef.spef ] || { echo "eco: no $$spef.spef from signoff's extraction"; exit 1; }; \
	done
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_REPORTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_source.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cd $(TOP_REPORTS) && ECO_SOURCE=$(TOP_ECO_RESULTS)/eco_source.odb ECO_TARGET=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	  ECO_PARASITICS=$(TOP_ECO_PARASITICS) ECO_REPORTS=$(TOP_REPORTS) LATENCY_MONITOR_SDC=$(TOP_ROOT)/constraints/latency_monitor.sdc \
	  ECO_LIBS_SLOW="$(call TOP_VIEW_LIBS,SLOW) $(TABLE_STAGE_VIEWS)/table_stage_slow.lib" \
	  ECO_LIBS_FAST="$(call TOP_VIEW_LIBS,FAST) $(TABLE_STAGE_VIEWS)/table_stage_fast.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FILL_CELLS="$(TOP_FILL_CELLS)" ECO_DONT_USE="$(TOP_DONT_USE)" \
	  ECO_PREROUTE=$(TOP_ECO_RESULTS)/eco_preroute.odb \
	  $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TOP_REPORTS)/eco.log $(TOP_FLOW)/eco.tcl
# The route stops with status 3 on a pin without access point or an open trunk net, which it
# writes down for the next attempt, in a new session.
	rm -f $(TOP_ECO_RESULTS)/eco_retry.txt
	for attempt in 1 2 3; do \
	  cd $(TOP_REPORTS) && ECO_PREROUTE=$(TOP_ECO_RESULTS)/eco_preroute.odb ECO_TARGET=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	    ECO_RETRY=$(TOP_ECO_RESULTS)/eco_retry.txt ECO_REPORTS=$(TOP_REPORTS) FILL_CELLS="$(TOP_FILL_CELLS)" \
	    $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TOP_REPORTS)/eco_route_$$attempt.log \
	    $(TOP_FLOW)/eco_route.tcl && break; \
	  status=$$?; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then echo "eco: route attempt $$attempt ended with status $$status"; exit 1; fi; \
	done
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds
	$(PYTHON) $(TOP_ROOT)/flow/common/fixed_dates.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.spef
	for file in $(TOP_ECO_RESULTS)/6_final.*; do cp $$file $(TOP_RESULTS)/; done
