# OWN CHECKS OF THE PATCHED TOPS
# Each writes into a folder of its own with eco in its name, beside the frozen run's.
ECO_BUILD := $(abspath $(BUILD))
ECO_HANDOFF_FOLDER := $(ECO_BUILD)/handoff_eco
ECO_HANDOFF_RECORDS ?= $(PROJECT_ROOT)/runs
eco_results = $(ECO_WORK)/results/asap7/latency_monitor/$(1)
eco_reports = $(ECO_WORK)/reports/asap7/latency_monitor/$(1)
eco_signoff = $(ECO_BUILD)/signoff/latency_monitor-eco-$(1)

# Fields of a revision's patch record
eco_patch_cells = $(PYTHON) -c 'import json, sys; \
  print(" ".join(cell["instance"] for cell in json.load(open(sys.argv[1]))["cells"]))' $(call eco_reports,$(1))/patch.json
eco_patch_orphans = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["orphans"]))' \
  $(call eco_reports,$(1))/patch.json

.PHONY: eco-flat-timing eco-flat-timing-selftest eco-scan-top eco-unloaded eco-unloaded-selftest eco-check-top \
  eco-check-top-selftest eco-compare eco-pin-order eco-pin-order-selftest eco-views eco-worst-paths \
  eco-worst-paths-selftest

# FLAT TIMING
# The partition's SPEFs must come from a sign-off run of its current database, or its nets go
# unannotated. Without its TT SPEF the patched tops are timed at SS and FF only, as release
# 1.2's were.
ECO_FLAT_OUT = $(ECO_BUILD)/flat_timing_eco/$(REVISION)
ECO_STAGE_PARASITICS ?= $(ECO_BUILD)/signoff/table_stage/parasitics
ECO_STAGE_SPEF_TT = $(ECO_STAGE_PARASITICS)/TT.spef
ECO_FLAT = FLAT_TOP_NETLIST=$(call eco_results,$(REVISION))/6_final.v FLAT_TOP_SIGNOFF=$(call eco_signoff,$(REVISION)) \
  FLAT_TOP_SPEF_TT=$(call eco_signoff,$(REVISION))/parasitics/TT.spef \
  $(foreach corner,SS TT FF,FLAT_STAGE_SPEF_$(corner)=$(ECO_STAGE_PARASITICS)/$(corner).spef)

# Patch cells and corners into the shell variables cells and corners
define eco_flat_inputs
cells=$$($(call eco_patch_cells,$(REVISION))); \
[ -n "$$cells" ] || { echo "flat timing: no patch cells in $(call eco_reports,$(REVISION))/patch.json"; exit 1; }; \
corners="SS TT FF"; \
[ -f $(ECO_STAGE_SPEF_TT) ] || { corners="SS FF"; echo "flat timing: no $(ECO_STAGE_SPEF_TT), so SS and FF only"; }
endef

# Every patch cell must have its line in every session's log.
define eco_flat_patched
missing=0; \
for mode in $(FLAT_MODES); do for corner in $$corners; do for cell in $$cells; do \
  grep -qs "^FLAT PATCH $$mode/$$corner/$$cell " $(ECO_FLAT_OUT)/$${mode}_$$corner.log \
    || { echo "FLAT ERROR $$mode/$$corner/patch: no line for $$cell"; missing=1; }; \
done; done; done; \
[ $$missing -eq 0 ] && echo "flat timing: every patch cell timed in every session"
endef

eco-flat-timing:
	$(call need_files,$(call eco_results,$(REVISION))/6_final.v $(call eco_reports,$(REVISION))/patch.json)
	@$(eco_flat_inputs); \
	$(MAKE) --no-print-directory flat-timing REVISION=$(REVISION) $(ECO_FLAT) FLAT_CORNERS="$$corners" \
	  FLAT_OUT=$(ECO_FLAT_OUT) FLAT_PATCH_CELLS="$$cells"
	@{ $(eco_flat_inputs); } >/dev/null; \
	$(eco_flat_patched)

eco-flat-timing-selftest:
	$(MAKE) --no-print-directory flat-timing-selftest REVISION=$(REVISION) $(ECO_FLAT) \
	  FLAT_OUT=$(ECO_BUILD)/flat_timing_eco/selftest

# SCAN SHIFT
# The chains are release 1.2's, so the frozen top's chain report is the reference.
eco-scan-top:
	$(call need_files,$(call eco_results,$(REVISION))/6_final.odb)
	$(MAKE) --no-print-directory scan-top REVISION=$(REVISION) SCAN_TOP_ODB=$(call eco_results,$(REVISION))/6_final.odb \
	  SCAN_TOP_OUT=$(ECO_BUILD)/scan/latency_monitor-eco-$(REVISION)

# UNLOADED CELLS
# The cells that the patch leaves without a load are exactly the record's orphans.
ECO_UNLOADED := $(ECO_BUILD)/unloaded_eco

eco-unloaded:
	mkdir -p $(ECO_UNLOADED)
	@status=0; for revision in $(REVISIONS); do \
	  log=$(ECO_UNLOADED)/latency_monitor-$$revision.log; \
	  orphans=$$($(call eco_patch_orphans,$$revision)) || { echo "latency_monitor-$$revision: no patch record"; status=1; continue; }; \
	  UNLOADED_EXPECTED="$$orphans" $(call check_unloaded,$(call eco_results,$$revision)/6_final.odb,$$log) || status=1; \
	  grep -H '^UNLOADED\|^unloaded:\|^listed:\|^expected:' $$log || { echo "latency_monitor-$$revision: no verdict"; status=1; }; \
	done; exit $$status

# The planted buffer must fail on a patched database too. With it listed it must pass, and a
# patch cell listed as an orphan must fail.
eco-unloaded-selftest:
	$(call need_files,$(call eco_results,$(REVISION))/6_final.odb $(call eco_reports,$(REVISION))/patch.json)
	$(MAKE) --no-print-directory unloaded-selftest UNLOADED_SELFTEST_ODB=$(call eco_results,$(REVISION))/6_final.odb \
	  UNLOADED_OUT=$(ECO_UNLOADED)
	orphans=$$($(call eco_patch_orphans,$(REVISION))); \
	UNLOADED_EXPECTED="$$orphans planted_buffer/Y" \
	  $(call check_unloaded,$(ECO_UNLOADED)/planted.odb,$(ECO_UNLOADED)/selftest_listed.log) \
	  || { echo "the unloaded-cell check failed the planted buffer although it was listed"; exit 1; }
	grep '^expected: planted_buffer/Y' $(ECO_UNLOADED)/selftest_listed.log
	orphans=$$($(call eco_patch_orphans,$(REVISION))); cell=$$($(call eco_patch_cells,$(REVISION)) | cut -d' ' -f1); \
	if UNLOADED_EXPECTED="$$orphans $$cell" \
	    $(call check_unloaded,$(call eco_results,$(REVISION))/6_final.odb,$(ECO_UNLOADED)/selftest_loaded.log); then \
	  echo "the unloaded-cell check passed a patch cell listed as driving nothing"; exit 1; fi; \
	grep "^listed: $$cell drives" $(ECO_UNLOADED)/selftest_loaded.log
	grep '^UNLOADED FAIL' $(ECO_UNLOADED)/selftest_loaded.log

# TOP CHECKS
# North's strip is measured against the patched base.
ECO_CHECK_TOP_BASE_ODB ?= $(call eco_results,base)/6_final.odb
eco_check_top = CHECK_TOP_ODB=$(call eco_results,$(1))/6_final.odb CHECK_TOP_BASE_ODB=$(ECO_CHECK_TOP_BASE_ODB) \
  CHECK_TOP_WORK=$(ECO_BUILD)/check_top_eco

eco-check-top:
	$(MAKE) --no-print-directory latency_monitor-check-top REVISION=$(REVISION) $(call eco_check_top,$(REVISION))

# The cases edit a base database, as release 1.2's do.
eco-check-top-selftest:
	$(MAKE) --no-print-directory latency_monitor-check-top-selftest REVISION=base $(call eco_check_top,base)

# REVISIONS
eco-compare:
	$(call need_files,$(foreach revision,$(REVISIONS),$(call eco_results,$(revision))/6_final.odb))
	$(MAKE) --no-print-directory latency_monitor-compare TOP_STAGE=6_final TOP_WORK=$(ECO_WORK) \
	  TABLE_STAGE_VIEWS=$(FROZEN_VIEWS)

# HAND-OFF VIEWS
# The partition's folder is written again beside the tops', since the tops' checks read its
# views there. Manifests go to ECO_HANDOFF_RECORDS (runs/ unless set empty), named with _eco.
ECO_HANDOFF = TOP_WORK=$(ECO_WORK) TABLE_STAGE_VIEWS=$(FROZEN_VIEWS) HANDOFF_FOLDER=$(ECO_HANDOFF_FOLDER) \
  HANDOFF_TOP_SIGNOFF=latency_monitor-eco HANDOFF_RECORDS=$(ECO_HANDOFF_RECORDS) HANDOFF_RECORD_TAG=_eco \
  HANDOFF_RECORD_LEVELS="$(addprefix latency_monitor-,$(REVISIONS))"
ECO_VIEW_CHECKS := lef liberty timing ports
ECO_VIEW_TARGETS := $(foreach check,$(ECO_VIEW_CHECKS),eco-views-check-$(check) eco-views-check-$(check)-selftest)
.PHONY: $(ECO_VIEW_TARGETS)

eco-views:
	$(MAKE) --no-print-directory views $(ECO_HANDOFF) HANDOFF_THREADS=$(THREADS)

$(ECO_VIEW_TARGETS):
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_HANDOFF)

# The committed pin order tables hold for the patched DEFs as well.
eco-pin-order eco-pin-order-selftest:
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_HANDOFF) HANDOFF_PIN_ORDER_DIFF="diff -I '^. generated by '"

# WORST PATHS
ECO_WORST_PATHS = WORST_PATHS_OUT=$(ECO_BUILD)/worst_paths_eco

eco-worst-paths:
	$(MAKE) --no-print-directory worst-paths $(ECO_WORST_PATHS) \
	  WORST_PATHS_LEVELS="$(addprefix latency_monitor-eco-,$(REVISIONS))"

# On copies of the patched base's reports rather than the partition's.
eco-worst-paths-selftest:
	$(MAKE) --no-print-directory worst-paths-selftest $(ECO_WORST_PATHS) WORST_PATHS_SOURCE=$(call eco_signoff,base)

# FULL RUN
# Each revision's patch, patched synthesis and sign-off run in its lane of the full run, after
# the revision's own sign-off (the Makefile, REVISION_LANES); the patched sources are written
# once before the lanes start. The own checks of the patched tops follow those of release 1.2.
ECO_LANES := own-eco-flat-timing-base own-eco-flat-timing-north own-eco-flat-timing-selftest own-eco-compare-revisions \
    own-eco-patch-report-base own-eco-patch-report-north own-eco-patch-report-selftest \
  | own-eco-views own-eco-views-lef own-eco-views-liberty own-eco-views-timing own-eco-views-ports own-eco-pin-order \
    own-eco-views-lef-selftest own-eco-views-liberty-selftest own-eco-views-timing-selftest \
    own-eco-views-ports-selftest own-eco-pin-order-selftest \
  | own-eco-worst-paths own-eco-worst-paths-selftest own-eco-scan-top-base own-eco-scan-top-north \
  | own-eco-check-top-base own-eco-check-top-north own-eco-check-top-selftest own-eco-unloaded \
    own-eco-unloaded-selftest

eco-patch-base eco-patch-north:
	$(MAKE) --no-print-directory latency_monitor-patch REVISION=$(subst eco-patch-,,$@) \
	  TOP_THREADS=$(TOP_BUILD_THREADS) PATCH_THREADS=$(TOP_BUILD_THREADS)

eco-synth-base eco-synth-north:
	$(MAKE) --no-print-directory latency_monitor-eco-synth REVISION=$(subst eco-synth-,,$@) TOP_THREADS=2

# The patch report reads the flat timing's lines, so it runs in the lane after flat timing.
own-eco-patch-report-base own-eco-patch-report-north:
	$(MAKE) --no-print-directory latency_monitor-patch-report REVISION=$(subst own-eco-patch-report-,,$@)
own-eco-patch-report-selftest:
	$(MAKE) --no-print-directory latency_monitor-patch-report-selftest REVISION=base

signoff-eco-base signoff-eco-north:
	signoff run signoff/latency_monitor_eco.toml -D revision=$(subst signoff-eco-,,$@) -j $(THREADS) $(RECORD) \
	    --out $(SIGNOFF_OUT)/latency_monitor-eco-$(subst signoff-eco-,,$@)

own-eco-flat-timing-base own-eco-flat-timing-north:
	$(MAKE) --no-print-directory eco-flat-timing REVISION=$(subst own-eco-flat-timing-,,$@)
own-eco-flat-timing-selftest: eco-flat-timing-selftest
own-eco-compare-revisions: eco-compare
own-eco-scan-top-base own-eco-scan-top-north:
	$(MAKE) --no-print-directory eco-scan-top REVISION=$(subst own-eco-scan-top-,,$@)
own-eco-unloaded: eco-unloaded
own-eco-unloaded-selftest: eco-unloaded-selftest
own-eco-check-top-base own-eco-check-top-north:
	$(MAKE) --no-print-directory eco-check-top REVISION=$(subst own-eco-check-top-,,$@)
own-eco-check-top-selftest: eco-check-top-selftest
own-eco-views: eco-views
own-eco-pin-order: eco-pin-order
own-eco-pin-order-selftest: eco-pin-order-selftest
$(foreach check,$(ECO_VIEW_CHECKS),own-eco-views-$(check)): own-eco-views-%: eco-views-check-%
$(foreach check,$(ECO_VIEW_CHECKS),own-eco-views-$(check)-selftest): own-eco-views-%-selftest: eco-views-check-%-selftest
own-eco-worst-paths: eco-worst-paths
own-eco-worst-paths-selftest: eco-worst-paths-selftest
