# ENGINEERING CHANGE 1: THE STATUS PATCH
# The release 1.2 tops stay as make builds them. Each revision's routed database after its ECO
# is copied, its spare cells are connected into the changed cones, and only the nets that change
# are routed, with M5 as their top layer. Results go to build/latency_monitor_eco.
ECO_WORK := $(TOP_ROOT)/build/latency_monitor_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/latency_monitor/$(REVISION)
ECO_REPORTS = $(ECO_WORK)/reports/asap7/latency_monitor/$(REVISION)
ECO_STAMPS = $(ECO_WORK)/stamps/$(REVISION)
ECO_PATCH_WORK = $(ECO_WORK)/patch/$(REVISION)
ECO_SOURCE_DIR := $(TOP_ROOT)/build/eco/src
ECO_RTL = $(addprefix $(ECO_SOURCE_DIR)/,$(TOP_FILES))
FROZEN_VIEWS := $(TOP_WORK)/views

# PATCHED SYNTHESIS
# Release 1.2's synthesis script on the patched RTL, for the equivalence checks.
.PHONY: latency_monitor-eco-synth
latency_monitor-eco-synth:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory latency_monitor-synth TOP_WORK=$(ECO_WORK)/synth TABLE_STAGE_VIEWS=$(FROZEN_VIEWS) \
	  LATENCY_MONITOR_RTL="$(ECO_RTL)" REVISION=$(REVISION)

# PATCH
PATCH_FLOW := $(addprefix $(TOP_FLOW)/,status_patch.py status_wiring.py status_route.py status_database.tcl status_drc.tcl) \
  $(TOP_ROOT)/flow/common/def_wiring.py
PATCH_HASH = $(call top_hash,$(PATCH_FLOW),$(TOP_ECO_HASH) $(PATCH_ATTEMPTS) $(PATCH_THREADS))
PATCH_LEFS = $(shell $(TOP_ORFS) --eval 'print-lefs: ; @echo $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)' print-lefs)
PATCH_ORFS = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(ECO_WORK),$(TOP_ORFS))
PATCH_ATTEMPTS := 8
PATCH_THREADS ?= 7
PATCH_ROUTE = ROUTE_LEFS="$(PATCH_LEFS)" ROUTE_DEF=pruned.def ROUTE_PATCH=patch.json ROUTE_OUT=routed.def \
  ROUTE_REPORTS=. ROUTE_THREADS=$(PATCH_THREADS) ROUTE_AVOID=avoid.json ROUTE_TOP_LAYER=M5

.PHONY: latency_monitor-patch
latency_monitor-patch: $(ECO_STAMPS)/patch.$(PATCH_HASH)

# A route that ends with violations is tried again with the anchors of its branch nets
# avoided, up to PATCH_ATTEMPTS times; a violation that no anchor explains stops the stage. A
# clean route is spliced, read into the new database and checked by the router's own checker in
# the boxes of the changed nets of the first clean route, 5 um larger, against the start database
# in the same boxes. A violation that
# the start does not have becomes a blockage for the next attempt.
PATCH_DRC = DRC_THREADS=$(PATCH_THREADS) $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/status_drc.tcl

$(ECO_STAMPS)/patch.$(PATCH_HASH): $(TOP_STAMPS)/eco.$(TOP_ECO_HASH)
	$(call top_need,$(PATCH_FLOW) $(TOP_RESULTS)/6_final.odb)
	rm -f $(ECO_STAMPS)/patch.*
	rm -rf $(ECO_PATCH_WORK)
	mkdir -p $(ECO_PATCH_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_PATCH_WORK)/start.odb
	cd $(ECO_PATCH_WORK) && PATCH_SOURCE=start.odb PATCH_OUT=. \
	  $(OPENROAD) -python -no_init -no_splash -exit -threads 1 $(TOP_FLOW)/status_patch.py >connect.log 2>&1
	grep '^status_patch:' $(ECO_PATCH_WORK)/connect.log
	cd $(ECO_PATCH_WORK) && $(PYTHON) $(TOP_FLOW)/status_wiring.py prune --patch patch.json --source connected.def \
	  --out pruned.def --report pruned.json
	cd $(ECO_PATCH_WORK) && for attempt in $$(seq $(PATCH_ATTEMPTS)); do \
	  echo "patch: route attempt $$attempt"; \
	  $(PATCH_ROUTE) $(OPENROAD) -python -no_init -no_splash -exit \
	    $(TOP_FLOW)/status_route.py >route_$$attempt.log 2>&1 || { tail -5 route_$$attempt.log; exit 1; }; \
	  grep '^status_route:\|Number of violations' route_$$attempt.log | tail -2; \
	  cp route_drc.rpt route_drc_$$attempt.rpt; \
	  status=0; $(PYTHON) $(TOP_FLOW)/status_wiring.py avoid --routed routed.def --drc route_drc.rpt \
	    --avoid avoid.json || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    $(PYTHON) $(TOP_FLOW)/status_wiring.py splice --patch patch.json --pruned pruned.json \
	      --source pruned.def --routed routed.def --out patched.def --report spliced.json || exit 1; \
	    PATCH_LEFS="$(PATCH_LEFS)" PATCH_DEF=patched.def PATCH_ODB=patched.odb \
	      $(OPENROAD) -no_init -no_splash -exit -threads 1 $(TOP_FLOW)/status_database.tcl >database.log 2>&1 || exit 1; \
	    if [ ! -f drc_boxes.txt ]; then \
	      $(PYTHON) $(TOP_FLOW)/status_wiring.py boxes --source patched.def --spliced spliced.json \
	        --out drc_boxes.txt || exit 1; \
	      DRC_ODB=start.odb DRC_BOXES=drc_boxes.txt DRC_OUT=drc_start $(PATCH_DRC) >drc_start.log 2>&1 || exit 1; \
	    fi; \
	    rm -f drc_patched_*.rpt; \
	    DRC_ODB=patched.odb DRC_BOXES=drc_boxes.txt DRC_OUT=drc_patched \
	      $(PATCH_DRC) >drc_patched_$$attempt.log 2>&1 || exit 1; \
	    grep -h '^status_drc:' drc_patched_$$attempt.log drc_start.log; \
	    $(PYTHON) $(TOP_FLOW)/status_wiring.py drc --start drc_start --patched drc_patched --routed routed.def \
	      --avoid avoid.json \
	      || status=$$?; \
	    [ $$status -eq 0 ] && break; \
	  fi; \
	  [ $$status -eq 2 ] && [ $$attempt -lt $(PATCH_ATTEMPTS) ] || { echo "patch: the route keeps violations"; exit 1; }; \
	done
	cp $(ECO_PATCH_WORK)/patched.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_RESULTS)/6_final.*
	$(PATCH_ORFS) do-6_final.sdc do-6_report do-gds
	$(PYTHON) $(TOP_ROOT)/flow/common/fixed_dates.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.spef
	cp $(ECO_PATCH_WORK)/patch.json $(ECO_PATCH_WORK)/pruned.json $(ECO_PATCH_WORK)/spliced.json $(ECO_REPORTS)/
	mkdir -p $(ECO_STAMPS)
	touch $@

# PATCH REPORT
# Spares used and left, nets and layers, orphans, and the flat timing's worst paths through each
# patch cell in every mode and corner that it ran. A frozen layer in a net's change, or a patch
# cell without a line in a session, fails the report.
PATCH_FLAT_OUT = $(TOP_ROOT)/build/flat_timing_eco/$(REVISION)
.PHONY: latency_monitor-patch-report latency_monitor-patch-report-selftest
latency_monitor-patch-report:
	$(PYTHON) $(TOP_ROOT)/scripts/patch_report.py --revision $(REVISION) --patch $(ECO_REPORTS) \
	  --flat $(PATCH_FLAT_OUT) --out $(ECO_REPORTS)/patch_report.txt

# The report must fail without the flat timing's lines, and on a net that gains M6.
latency_monitor-patch-report-selftest:
	rm -rf $(ECO_REPORTS)/selftest
	mkdir -p $(ECO_REPORTS)/selftest/empty $(ECO_REPORTS)/selftest/layer
	if $(PYTHON) $(TOP_ROOT)/scripts/patch_report.py --revision $(REVISION) --patch $(ECO_REPORTS) \
	  --flat $(ECO_REPORTS)/selftest/empty --out $(ECO_REPORTS)/selftest/empty.txt; then \
	  echo "the patch report passed without flat timing"; exit 1; fi
	cp $(ECO_REPORTS)/patch.json $(ECO_REPORTS)/pruned.json $(ECO_REPORTS)/selftest/layer/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); name = sorted(report)[0]; \
	  report[name]["layers_after"].append("M6"); json.dump(report, open(sys.argv[2], "w"))' \
	  $(ECO_REPORTS)/spliced.json $(ECO_REPORTS)/selftest/layer/spliced.json
	if $(PYTHON) $(TOP_ROOT)/scripts/patch_report.py --revision $(REVISION) --patch $(ECO_REPORTS)/selftest/layer \
	  --flat $(PATCH_FLAT_OUT) --out $(ECO_REPORTS)/selftest/layer.txt; then \
	  echo "the patch report passed a net that gains M6"; exit 1; fi
	grep 'PATCH REPORT ERROR: .* changes a frozen layer' $(ECO_REPORTS)/selftest/layer.txt
	echo "the patch report failed both bad inputs, as it must"

# PATCH PICTURE
# The patch's spare cells and the changed nets' wiring over the patched top, for runs/.
.PHONY: latency_monitor-patch-image
latency_monitor-patch-image:
	PATCH_ODB=$(ECO_RESULTS)/6_final.odb PATCH_RECORD=$(ECO_REPORTS)/patch.json PATCH_NETS=$(ECO_REPORTS)/spliced.json \
	  PATCH_IMAGE=$(TOP_ROOT)/runs/latency_monitor_$(REVISION)_patch.png \
	  $(OPENROAD) -python -no_init -no_splash -exit -threads 1 $(TOP_FLOW)/patch_image.py

# The prune step must fail a net whose kept wiring no longer joins its kept pins: here a pin that
# joined two branches leaves the net. Taking a leaf pin off the same net must pass.
.PHONY: patch-prune-selftest
PRUNE_SELFTEST_OUT := $(BUILD)/prune_selftest
patch-prune-selftest:
	rm -rf $(PRUNE_SELFTEST_OUT)
	mkdir -p $(PRUNE_SELFTEST_OUT)
	$(PYTHON) $(TOP_FLOW)/status_wiring.py prune --patch tests/cases/prune_leaf.json --source tests/cases/prune_split.def \
	  --out $(PRUNE_SELFTEST_OUT)/leaf.def --report $(PRUNE_SELFTEST_OUT)/leaf.json
	if $(PYTHON) $(TOP_FLOW)/status_wiring.py prune --patch tests/cases/prune_split.json \
	  --source tests/cases/prune_split.def --out $(PRUNE_SELFTEST_OUT)/split.def --report $(PRUNE_SELFTEST_OUT)/split.json \
	  >$(PRUNE_SELFTEST_OUT)/split.log; then \
	  echo "the prune step passed a net that falls apart"; exit 1; fi
	grep 'n1 falls apart when pruned: 2 pieces' $(PRUNE_SELFTEST_OUT)/split.log
