# Latency monitor: RTL checks, flows of both levels, sign-off and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
REVISION ?= base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# RTL
PACKAGE := rtl/latency_monitor_pkg.sv
TOP_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
MACRO_MODEL := macros/fakeregfile_128x64.sv
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include flow/flow.mk
include flow/common/gate_libs.mk
include flow/top.mk
include flow/check_top.mk
include flow/reset_flops.mk
include flow/handoff.mk
include flow/flat_timing.mk
include flow/worst_paths.mk
include flow/view_error.mk
-include murphi/model.mk
include tests/mutants/mutants.mk
-include flow/power_groups.mk
-include flow/clock_report.mk

.PHONY: help lint bench ci signoff views clean-signoff

help:
	@echo "make lint        Verilator lint of the whole RTL"
	@echo "make bench       signoff's design and bench checks at both levels"
	@echo "make ci          what CI runs (README: Tests)"
	@echo "make model       the protocol models (rumur, outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then signoff and the own checks"
	@echo "make views       hand-off views of both revisions"

# LINT
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module latency_monitor $(TOP_RTL) $(MACRO_MODEL) $(CELL_MODELS) 2>&1 | tee $(BUILD)/lint.log

# SIGN-OFF CHECKS OF THE SOURCES
SIGNOFF_OUT := $(BUILD)/signoff
CI_STEPS := ci-bench-top ci-bench-stage ci-table_stage-place ci-unloaded ci-early-stage ci-early-top latency_monitor-reset-flops latency_monitor-reset-flops-selftest check-floorplan-selftest fourstate fourstate-selftest slots4 slots4-selftest latency_monitor-compare-selftest mutant-proofs-selftest

ci-bench-top:
	signoff run signoff/latency_monitor.toml -j $(THREADS) --only $(CI_TOP_CHECKS) --out $(SIGNOFF_OUT)/ci-top

ci-bench-stage:
	signoff run signoff/table_stage.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-stage

ci-early-stage:
	$(MAKE) --no-print-directory table_stage-place
	signoff run signoff/table_stage.toml -j $(THREADS) --early $(STAGE_PLACED_ODB) --out $(SIGNOFF_OUT)/early-stage

ci-early-top:
	$(MAKE) --no-print-directory table_stage-place
	$(MAKE) --no-print-directory latency_monitor-views
	$(MAKE) --no-print-directory latency_monitor-synth
	signoff run signoff/latency_monitor.toml -j $(THREADS) --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/early-top

CI_TOP_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "failed steps:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# OWN CHECKS
.PHONY: fourstate fourstate-selftest

fourstate:
	tests/fourstate/run.sh $(BUILD)/fourstate

# The check must fail on a copy whose configuration gates stay shut during reset, and on one
# whose STATUS flop reset does not clear.
FOURSTATE_FAULTS := tests/faults/gate_without_reset.patch:'FOURSTATE FAIL cycle' \
  tests/faults/status_without_reset.patch:'FOURSTATE FAIL: 0 STATUS replies'

fourstate-selftest:
	for entry in $(FOURSTATE_FAULTS); do \
	  fault=$${entry%%:*}; says=$${entry#*:}; name=$$(basename $$fault .patch); \
	  copy=$(BUILD)/fourstate-fault/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r rtl macros designs $$copy/; \
	  patch -s -p1 -F0 --no-backup-if-mismatch -d $$copy <$$fault; \
	  if tests/fourstate/run.sh $$copy/out $$(cd $$copy && pwd) >$$copy/run.log 2>&1; then \
	    echo "fourstate passed the copy with $$name"; exit 1; fi; \
	  if grep -q 'FOURSTATE FAIL: \(elaboration\|compile\)' $$copy/run.log; then \
	    echo "fourstate could not run the copy with $$name"; exit 1; fi; \
	  grep -m 3 "$$says" $$copy/run.log; \
	  echo "fourstate failed on the copy with $$name, as it must"; \
	done

# FOUR SLOTS
# Directed cases of the top built with four slots a bucket. The check must fail on a copy whose
# stages keep eight slots, and on one whose four-slot age stamp is 13 bits.
.PHONY: slots4 slots4-selftest

slots4:
	tests/slots4/run.sh $(BUILD)/slots4

SLOTS4_FAULTS := tests/faults/slots4_stage_default.patch:'SLOTS4 FAIL ACK of C releases nothing' \
  tests/faults/slots4_short_stamp.patch:'SLOTS4 FAIL ACK 2^29 + 1000 ticks later'

slots4-selftest:
	for entry in $(SLOTS4_FAULTS); do \
	  fault=$${entry%%:*}; says=$${entry#*:}; name=$$(basename $$fault .patch); \
	  copy=$(BUILD)/slots4-fault/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r rtl macros designs $$copy/; \
	  patch -s -p1 -F0 --no-backup-if-mismatch -d $$copy <$$fault; \
	  if tests/slots4/run.sh $$copy/out $$(cd $$copy && pwd) >$$copy/run.log 2>&1; then \
	    echo "slots4 passed the copy with $$name"; exit 1; fi; \
	  if grep -q 'SLOTS4 FAIL: build' $$copy/run.log; then \
	    echo "slots4 could not build the copy with $$name"; exit 1; fi; \
	  grep -m 3 -F "$$says" $$copy/run.log || { echo "slots4 failed the copy with $$name, but not with '$$says'"; exit 1; }; \
	  echo "slots4 failed on the copy with $$name, as it must"; \
	done

# Scan shift through every chain of the partition, on its latest database (SCAN_STAGE_ODB).
# The partition's stitch report also sizes the top's segments ahead of its chains, so it is an
# input of the top's place stage.
SCAN_STAGE_ODB ?= $(TABLE_STAGE_RESULTS)/6_final.odb
.PHONY: scan-stage scan-selftest

scan-stage:
	python3 scripts/scan_shift_sim.py --top table_stage --odb $(SCAN_STAGE_ODB) \
	    --report $(SCAN_STAGE_REPORT) --sdc constraints/table_stage.sdc --out $(BUILD)/scan/table_stage

# The check must fail when one chain is one flop longer than the layout's, and when the clock
# restarts inside the scan_en window. On the top it must fail when chain 0's segment is one flop
# longer than the layout's, and when the top's report gives a partition chain the partition's
# report does not.
scan-selftest:
	mkdir -p $(BUILD)/scan
	awk 'BEGIN { OFS = "\t" } NR == 2 { $$2 = $$2 + 1 } { print }' $(SCAN_STAGE_REPORT) >$(BUILD)/scan/wrong_length.txt
	if python3 scripts/scan_shift_sim.py --top table_stage --odb $(SCAN_STAGE_ODB) --sdc constraints/table_stage.sdc \
	    --report $(BUILD)/scan/wrong_length.txt --out $(BUILD)/scan/selftest >$(BUILD)/scan/selftest.log 2>&1; then \
	    echo "scan check passed a wrong chain length"; exit 1; fi
	grep 'SCAN FAIL: [0-9]* of' $(BUILD)/scan/selftest.log
	if python3 scripts/scan_shift_sim.py --top table_stage --odb $(SCAN_STAGE_ODB) --sdc constraints/table_stage.sdc \
	    --report $(SCAN_STAGE_REPORT) --resume-early --out $(BUILD)/scan/selftest_window >$(BUILD)/scan/selftest_window.log 2>&1; then \
	    echo "scan check passed a clock edge inside the scan_en window"; exit 1; fi
	grep 'SCAN_EN FAIL' $(BUILD)/scan/selftest_window.log
	awk -f tests/cases/scan_longer_segment.awk $(SCAN_TOP_REPORT) >$(BUILD)/scan/longer_segment.txt
	if $(SCAN_TOP_RUN) --report $(BUILD)/scan/longer_segment.txt --out $(BUILD)/scan/selftest_segment \
	    >$(BUILD)/scan/selftest_segment.log 2>&1; then \
	    echo "scan check passed a segment one flop longer than the layout's"; exit 1; fi
	grep 'SCAN FAIL: [0-9]* of' $(BUILD)/scan/selftest_segment.log
	awk -f tests/cases/scan_partition_mismatch.awk $(SCAN_TOP_REPORT) >$(BUILD)/scan/partition_mismatch.txt
	if $(SCAN_TOP_RUN) --report $(BUILD)/scan/partition_mismatch.txt --out $(BUILD)/scan/selftest_partition \
	    >$(BUILD)/scan/selftest_partition.log 2>&1; then \
	    echo "scan check passed a partition chain unlike the partition's report"; exit 1; fi
	grep 'SCAN FAIL: chain 0: u_stage0/scan_out\[0\] given' $(BUILD)/scan/selftest_partition.log

# Scan shift through all twenty chains of the top, each through its segment of the top's flops
# and the partition chain behind it, on the top's latest database (SCAN_TOP_ODB).
SCAN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SCAN_TOP_REPORT = $(TOP_REPORTS)/scan_chains.txt
SCAN_TOP_OUT ?= $(BUILD)/scan/latency_monitor-$(REVISION)
SCAN_TOP_RUN = python3 scripts/scan_shift_sim.py --top latency_monitor --odb $(SCAN_TOP_ODB) \
  --sdc constraints/latency_monitor.sdc --block-odb $(SCAN_STAGE_ODB) --block-report $(SCAN_STAGE_REPORT) --blocks 4
.PHONY: scan-top
scan-top:
	$(SCAN_TOP_RUN) --report $(SCAN_TOP_REPORT) --out $(SCAN_TOP_OUT)

# Cells that drive nothing, in the final database of every level.
UNLOADED_ODBS = table_stage:$(TABLE_STAGE_RESULTS)/6_final.odb \
  $(foreach revision,$(REVISIONS),latency_monitor-$(revision):$(TOP_WORK)/results/asap7/latency_monitor/$(revision)/6_final.odb)
UNLOADED_OUT := $(BUILD)/unloaded
check_unloaded = UNLOADED_ODB=$(1) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_unloaded.tcl >$(2) 2>&1
.PHONY: unloaded unloaded-selftest ci-unloaded

unloaded:
	mkdir -p $(UNLOADED_OUT)
	@status=0; for entry in $(UNLOADED_ODBS); do \
	  level=$${entry%%:*}; odb=$${entry#*:}; \
	  $(call check_unloaded,$$odb,$(UNLOADED_OUT)/$$level.log) || status=1; \
	  grep -H '^UNLOADED\|^unloaded:' $(UNLOADED_OUT)/$$level.log || { echo "$$level: no verdict"; status=1; }; \
	done; exit $$status

# The check must fail on a copy of a database with one buffer that drives nothing.
UNLOADED_SELFTEST_ODB ?= $(STAGE_PLACED_ODB)
unloaded-selftest:
	mkdir -p $(UNLOADED_OUT)
	rm -f $(UNLOADED_OUT)/planted.odb
	CASE_ODB=$(UNLOADED_SELFTEST_ODB) CASE_OUT=$(UNLOADED_OUT)/planted.odb $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/unloaded_buffer.tcl >$(UNLOADED_OUT)/planted_case.log 2>&1
	if $(call check_unloaded,$(UNLOADED_OUT)/planted.odb,$(UNLOADED_OUT)/selftest.log); then \
	  echo "the unloaded-cell check passed a database with a buffer that drives nothing"; exit 1; fi
	grep 'unloaded: planted_buffer' $(UNLOADED_OUT)/selftest.log
	grep '^UNLOADED FAIL' $(UNLOADED_OUT)/selftest.log

# In CI, on the placed partition.
ci-unloaded: table_stage-place
	mkdir -p $(UNLOADED_OUT)
	$(call check_unloaded,$(STAGE_PLACED_ODB),$(UNLOADED_OUT)/table_stage_place.log) \
	  || { tail -3 $(UNLOADED_OUT)/table_stage_place.log; exit 1; }
	grep '^UNLOADED' $(UNLOADED_OUT)/table_stage_place.log
	$(MAKE) --no-print-directory unloaded-selftest

# BENCH
bench:
	signoff run signoff/table_stage.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-stage
	signoff run signoff/latency_monitor.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-top

# FULL RUN
# The partition is built first, on every thread. Then each top revision has a lane of its own,
# seven threads, side by side: the build through the ECO stage on the routed database, then its
# sign-off. The partition's sign-off opens the base lane, because the tops' levels check and
# power read its run, and base's build ends about half an hour before north's. signoff's runs
# are recorded with RECORD=--record. Every step runs whatever failed before it, and the summary
# names the failures.
RECORD ?=
# The steps run in lanes, each lane in order and the lanes of a phase side by side, since the
# own checks only read the sign-off results and each writes a folder of its own. Each step's
# output goes to its own log, printed in step order at the end.
SIGNOFF_RUNS := signoff-stage signoff-top-base signoff-top-north
REVISION_LANES := signoff-stage top-final-base signoff-top-base \
  | top-final-north wait-signoff-stage signoff-top-north
OWN_LANES := own-flat-timing-base own-flat-timing-north own-flat-timing-selftest own-fourstate own-check-stage \
    own-compare-revisions own-reset-flops-base own-reset-flops-north own-reset-flops-selftest \
  | own-views own-views-lef own-views-liberty own-views-timing own-views-ports own-pin-order \
    own-views-lef-selftest own-views-liberty-selftest own-views-timing-selftest own-views-ports-selftest \
    own-pin-order-selftest \
  | own-view-error own-view-error-selftest own-worst-paths own-worst-paths-selftest \
  | own-scan-stage own-scan-top-base own-scan-top-north own-scan-selftest own-check-top-base \
    own-check-top-north own-check-top-selftest own-unloaded own-unloaded-selftest \
  | own-clock-report-base own-clock-report-north own-clock-report-selftest own-power-groups-base \
    own-power-groups-north own-power-groups-selftest
# The mutant proofs read the RTL alone, so they run beside the build, on one thread.
RTL_LANES := own-mutant-proofs own-mutant-proofs-selftest own-slots4 own-slots4-selftest
SIGNOFF_STEPS := $(filter-out | wait-signoff-stage,$(REVISION_LANES) $(OWN_LANES) $(RTL_LANES))
STEP_THREADS ?= 4
STEP_LOGS := $(SIGNOFF_OUT)/steps

.PHONY: signoff signoff-build $(SIGNOFF_STEPS)
signoff-build:
	$(MAKE) --no-print-directory table_stage-final FLOW_THREADS=$(THREADS)
	$(MAKE) --no-print-directory latency_monitor-views
	$(MAKE) --no-print-directory latency_monitor-synth REVISION=base
	$(MAKE) --no-print-directory latency_monitor-synth REVISION=north

TOP_BUILD_THREADS ?= 7
.PHONY: top-final-base top-final-north
top-final-base top-final-north:
	$(MAKE) --no-print-directory latency_monitor-eco REVISION=$(subst top-final-,,$@) TOP_THREADS=$(TOP_BUILD_THREADS)

signoff-stage:
	signoff run signoff/table_stage.toml -j $(THREADS) $(RECORD) --out $(SIGNOFF_OUT)/table_stage

# In the full run, the north lane waits for the partition's sign-off in the base lane, whatever
# its verdict, since signoff empties that run's folder first and the tops read it.
.PHONY: wait-signoff-stage
wait-signoff-stage:
	while [ ! -f $(STEP_LOGS)/signoff-stage.status ]; do sleep 20; done

signoff-top-base signoff-top-north:
	signoff run signoff/latency_monitor.toml -D revision=$(subst signoff-top-,,$@) -j $(THREADS) $(RECORD) \
	    --out $(SIGNOFF_OUT)/latency_monitor-$(subst signoff-top-,,$@)

own-unloaded: unloaded
own-unloaded-selftest: unloaded-selftest
own-scan-stage: scan-stage
own-scan-top-base own-scan-top-north:
	$(MAKE) --no-print-directory scan-top REVISION=$(subst own-scan-top-,,$@)
own-fourstate: fourstate
own-flat-timing-base own-flat-timing-north:
	$(MAKE) --no-print-directory flat-timing REVISION=$(subst own-flat-timing-,,$@)
own-check-stage:
	$(MAKE) --no-print-directory table_stage-check-floorplan
own-check-top-base own-check-top-north:
	$(MAKE) --no-print-directory latency_monitor-check-top REVISION=$(subst own-check-top-,,$@)
own-compare-revisions:
	$(MAKE) --no-print-directory latency_monitor-compare TOP_STAGE=6_final
own-reset-flops-base own-reset-flops-north:
	$(MAKE) --no-print-directory latency_monitor-reset-flops REVISION=$(subst own-reset-flops-,,$@)
own-slots4: slots4

# Each own check is run once on a bad input as well.
own-scan-selftest: scan-selftest
own-check-top-selftest:
	$(MAKE) --no-print-directory latency_monitor-check-top-selftest TOP_STAGE=3_place
own-flat-timing-selftest: flat-timing-selftest
own-reset-flops-selftest: latency_monitor-reset-flops-selftest
own-slots4-selftest: slots4-selftest

# Hand-off views of every level from the signed-off databases, and their checks.
own-views:
	$(MAKE) --no-print-directory views HANDOFF_THREADS=$(THREADS)
own-views-lef: views-check-lef
own-views-liberty: views-check-liberty
own-views-timing: views-check-timing
own-views-ports: views-check-ports
own-pin-order: pin-order
own-views-lef-selftest: views-check-lef-selftest
own-views-liberty-selftest: views-check-liberty-selftest
own-views-timing-selftest: views-check-timing-selftest
own-views-ports-selftest: views-check-ports-selftest
own-pin-order-selftest: pin-order-selftest

# Worst path of every level, mode and corner, named from signoff's reports.
own-worst-paths: worst-paths
own-worst-paths-selftest: worst-paths-selftest

# The partition views' error against flat timing, per pin group.
own-view-error:
	$(MAKE) --no-print-directory view-error VIEW_ERROR_THREADS=$(THREADS)
own-view-error-selftest: view-error-selftest

# Formal checks of the mutants that survive the testbench.
own-mutant-proofs: mutant-proofs
own-mutant-proofs-selftest: mutant-proofs-selftest

# $(1) lanes separated by |, $(2) threads a step
define signoff_phase
for lane in $$(echo '$(strip $(1))' | tr '|' '\n' | tr -s ' ' | sed 's/^ //; s/ $$//' | tr ' ' ','); do \
  ( for step in $$(echo $$lane | tr ',' ' '); do \
      if $(MAKE) --no-print-directory $$step THREADS=$(2) >$(STEP_LOGS)/$$step.log 2>&1; then result=pass; else result=fail; fi; \
      echo $$result >$(STEP_LOGS)/$$step.status; \
    done ) & \
done; \
wait
endef

signoff:
	rm -rf $(STEP_LOGS)
	mkdir -p $(STEP_LOGS)
	@{ $(call signoff_phase,$(RTL_LANES),1); } & lanes=$$!; status=0; \
	$(MAKE) --no-print-directory signoff-build || status=$$?; \
	wait $$lanes; exit $$status
	@$(call signoff_phase,$(REVISION_LANES),$(TOP_BUILD_THREADS))
	@$(call signoff_phase,$(OWN_LANES),$(STEP_THREADS))
	@pass=0; fail=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    cat $(STEP_LOGS)/$$step.log 2>/dev/null || echo "no log of $$step"; \
	    if [ "$$(cat $(STEP_LOGS)/$$step.status 2>/dev/null)" = pass ]; then pass=$$((pass + 1)); \
	    else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "failed steps:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
