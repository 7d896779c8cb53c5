CHECK_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OPENROAD ?= openroad
PYTHON ?= python3
REVISION ?= base
CHECK_TOP_THREADS ?= 2
CHECK_TOP_WORK ?= $(CHECK_TOP_ROOT)/build/check_top

# TOP AND PARTITION DATABASES
# The revision comparison defaults TOP_STAGE to the placed database, so this check takes the
# routed one unless TOP_STAGE comes from the command line or the environment.
CHECK_TOP_STAGE = $(if $(filter command line environment,$(origin TOP_STAGE)),$(TOP_STAGE),6_final)
CHECK_TOP_ODB ?= $(CHECK_TOP_ROOT)/build/latency_monitor/results/asap7/latency_monitor/$(REVISION)/$(CHECK_TOP_STAGE).odb
CHECK_TOP_STAGE_RESULTS ?= $(CHECK_TOP_ROOT)/build/table_stage/results/asap7/table_stage/base
CHECK_TOP_STAGE_ODB ?= $(firstword $(wildcard $(CHECK_TOP_STAGE_RESULTS)/6_final.odb) $(CHECK_TOP_STAGE_RESULTS)/3_place.odb)
CHECK_TOP_STAGE_NETLIST ?= $(CHECK_TOP_STAGE_RESULTS)/1_2_yosys.v
CHECK_TOP_BASE_ODB ?= $(CHECK_TOP_ROOT)/build/latency_monitor/results/asap7/latency_monitor/base/$(CHECK_TOP_STAGE).odb

# North's strip is measured against base's height.
check_top = CHECK_THREADS=$(CHECK_TOP_THREADS) $(PYTHON) $(CHECK_TOP_ROOT)/scripts/check_top.py
check_top_revision = --revision $(REVISION) $(if $(filter north,$(REVISION)),--base-odb $(CHECK_TOP_BASE_ODB))

.PHONY: latency_monitor-check-top latency_monitor-check-top-selftest
latency_monitor-check-top:
	$(check_top) $(check_top_revision) --odb $(CHECK_TOP_ODB) --stage-odb $(CHECK_TOP_STAGE_ODB) \
	  --stage-netlist $(CHECK_TOP_STAGE_NETLIST) --work $(CHECK_TOP_WORK)/$(REVISION)-$(CHECK_TOP_STAGE)

# Each case in tests/cases edits a copy of the top database (or of the partition's, when it says
# so), and the check must fail on the item that its first line names, with the text after it. A
# case marked north is judged as north against the unedited database as base.
latency_monitor-check-top-selftest:
	mkdir -p $(CHECK_TOP_WORK)/selftest
	@for source in $(CHECK_TOP_ODB) $(CHECK_TOP_STAGE_ODB) $(CHECK_TOP_STAGE_NETLIST); do \
	  [ -f $$source ] || { echo "check_top selftest: no $$source"; exit 1; }; \
	done
	@for case in $(CHECK_TOP_ROOT)/tests/cases/check_top_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  read -r item text <<<"$$(sed -n 's/^# expect: *//p' $$case)"; \
	  log=$(CHECK_TOP_WORK)/selftest/$$name.log; \
	  edited=$(CHECK_TOP_WORK)/selftest/$$name.odb; \
	  if grep -q '^# database: stage' $$case; then \
	    source=$(CHECK_TOP_STAGE_ODB); \
	    inputs="--odb $(CHECK_TOP_ODB) --stage-odb $$edited --stage-netlist $(CHECK_TOP_STAGE_NETLIST)"; \
	  else \
	    source=$(CHECK_TOP_ODB); \
	    inputs="--odb $$edited"; \
	  fi; \
	  if grep -q '^# revision: north' $$case; then \
	    inputs="$$inputs --revision north --base-odb $(CHECK_TOP_ODB)"; \
	  else \
	    inputs="$$inputs $(check_top_revision)"; \
	  fi; \
	  rm -f $$edited; \
	  if ! CASE_ODB=$$source CASE_OUT=$$edited $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_TOP_THREADS) \
	      $$case >$$log 2>&1 || [ ! -f $$edited ]; then \
	    echo "check_top selftest: cannot make the case $$name (see $$log)"; exit 1; \
	  fi; \
	  status=0; \
	  $(check_top) $$inputs --work $(CHECK_TOP_WORK)/selftest/$$name >>$$log 2>&1 || status=$$?; \
	  rm -f $$edited; \
	  if [ $$status -ne 1 ]; then \
	    echo "check_top gave exit $$status on the bad case $$name (see $$log)"; exit 1; \
	  fi; \
	  if ! grep "^FAIL $$item:" $$log | grep -qF -- "$$text"; then \
	    echo "check_top failed $$name, but not on $$item with '$$text' (see $$log)"; exit 1; \
	  fi; \
	  echo "check_top failed $$name on $$item, as it must"; \
	done
