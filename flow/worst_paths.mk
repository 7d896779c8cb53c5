WORST_PATHS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build
PYTHON3 ?= python3

# INPUTS
WORST_PATHS_SIGNOFF ?= $(BUILD)/signoff
WORST_PATHS_OUT ?= $(BUILD)/worst_paths
WORST_PATHS_LEVELS ?= table_stage latency_monitor-base latency_monitor-north
worst_paths = $(PYTHON3) $(WORST_PATHS_ROOT)/scripts/worst_paths.py

.PHONY: worst-paths worst-paths-selftest

worst-paths:
	mkdir -p $(WORST_PATHS_OUT)
	@worst=0; \
	for level in $(WORST_PATHS_LEVELS); do \
	  status=0; \
	  $(worst_paths) $(WORST_PATHS_SIGNOFF)/$$level --output $(WORST_PATHS_OUT)/$$level.txt || status=$$?; \
	  echo "worst paths $$level: status $$status"; \
	  [ $$status -le $$worst ] || worst=$$status; \
	done; \
	exit $$worst

# SELF-TEST
# The partition's reports and report.json are copied and broken one way at a time. The intact
# copy must pass first, so that each failure is the broken item's own.
WORST_PATHS_CASE := $(WORST_PATHS_OUT)/selftest
WORST_PATHS_SOURCE := $(WORST_PATHS_SIGNOFF)/table_stage

# One figure of report.json 1 ps off
worst_paths_shift_figure = $(PYTHON3) -c 'import json, sys; name = sys.argv[1]; summary = json.load(open(name)); \
  summary["figures"]["setup_slack_func_FF_ns"] += 0.001; json.dump(summary, open(name, "w"))' $(WORST_PATHS_CASE)/report.json

define worst_paths_copy
rm -rf $(WORST_PATHS_CASE); \
for mode in func shift; do for corner in SS TT FF; do \
  mkdir -p $(WORST_PATHS_CASE)/timing/$$mode/$$corner; \
  cp $(WORST_PATHS_SOURCE)/timing/$$mode/$$corner/setup.rpt $(WORST_PATHS_SOURCE)/timing/$$mode/$$corner/hold.rpt \
    $(WORST_PATHS_CASE)/timing/$$mode/$$corner/; \
done; done; \
cp $(WORST_PATHS_SOURCE)/report.json $(WORST_PATHS_CASE)/
endef

# $(1) case name, $(2) command that breaks the copy, $(3) exit status and $(4) error text it must give
define worst_paths_case
$(worst_paths_copy); \
$(2); \
status=0; \
$(worst_paths) $(WORST_PATHS_CASE) >$(WORST_PATHS_OUT)/selftest_$(1).log 2>&1 || status=$$?; \
if [ $$status -eq $(3) ] && grep -q '^WORST PATHS ERROR .*$(4)' $(WORST_PATHS_OUT)/selftest_$(1).log; then \
  echo "worst paths failed on $(1) (status $$status), as it must"; \
  grep -m1 '^WORST PATHS ERROR' $(WORST_PATHS_OUT)/selftest_$(1).log | cut -c1-200; \
else \
  echo "worst paths did not fail on $(1): status $$status, see $(WORST_PATHS_OUT)/selftest_$(1).log"; failed=1; \
fi;
endef

worst-paths-selftest:
	mkdir -p $(WORST_PATHS_OUT)
	@failed=0; \
	$(worst_paths_copy); \
	$(worst_paths) $(WORST_PATHS_CASE) >$(WORST_PATHS_OUT)/selftest_intact.log 2>&1 || { \
	  echo "worst paths failed on the intact copy, see $(WORST_PATHS_OUT)/selftest_intact.log"; exit 1; }; \
	echo "worst paths passed the intact copy"; \
	$(call worst_paths_case,cut_slack,sed -i '/   slack /d' $(WORST_PATHS_CASE)/timing/func/SS/setup.rpt,2,no slack line) \
	$(call worst_paths_case,garbled_slack,sed -i 's/[0-9]\.[0-9]*   slack/?.????   slack/' $(WORST_PATHS_CASE)/timing/shift/FF/hold.rpt,2,unparsed slack line) \
	$(call worst_paths_case,missing_report,rm $(WORST_PATHS_CASE)/timing/func/TT/hold.rpt,2,missing report) \
	$(call worst_paths_case,empty_report,: >$(WORST_PATHS_CASE)/timing/shift/SS/setup.rpt,2,no path) \
	$(call worst_paths_case,json_figure,$(worst_paths_shift_figure),1,report.json setup_slack_func_FF_ns) \
	exit $$failed
