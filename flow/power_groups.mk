# INPUTS
POWER_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/latency_monitor-$(REVISION)
POWER_ODB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_SDC ?= $(PROJECT_ROOT)/constraints/latency_monitor.sdc
POWER_LIB_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS ?= $(filter-out %_250407.lib.gz,$(sort $(wildcard $(POWER_LIB_FOLDER)/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*)))
POWER_VIEWS ?= $(POWER_LIB_FOLDER)/fakeregfile_128x64.lib $(PROJECT_ROOT)/build/latency_monitor/views/table_stage_typical.lib
POWER_MIN_ANNOTATED ?= 95
POWER_OUT ?= $(BUILD)/power_groups/$(REVISION)
POWER_SELFTEST_OUT ?= $(BUILD)/power_groups/selftest

# $(1) output folder, $(2) SPEF, $(3) activity file
power_session = POWER_NAME=latency_monitor-$(REVISION) POWER_LIBS="$(POWER_LIBS)" POWER_VIEWS="$(POWER_VIEWS)" \
  POWER_MACRO_CELL=fakeregfile_128x64 POWER_PARTITION_CELL=table_stage \
  POWER_ODB=$(POWER_ODB) POWER_SPEF=$(2) POWER_SDC="$(POWER_SDC)" POWER_ACTIVITY=$(3) POWER_REPORT=$(POWER_REPORT) \
  POWER_OUT=$(1) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 $(PROJECT_ROOT)/scripts/power_groups.tcl >$(1)/power_groups.log 2>&1

.PHONY: power-groups power-groups-selftest own-power-groups-base own-power-groups-north own-power-groups-selftest

# A session that ends without its closing line has crashed, whatever its status.
power-groups:
	mkdir -p $(POWER_OUT)
	@status=0; \
	$(call power_session,$(POWER_OUT),$(POWER_SPEF),$(POWER_ACTIVITY)) || status=$$?; \
	grep '^POWER ' $(POWER_OUT)/power_groups.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^power groups: ' $(POWER_OUT)/power_groups.log; then \
	  echo "power groups of $(REVISION) failed (status $$status), see $(POWER_OUT)/power_groups.log"; exit 1; fi; \
	cat $(POWER_OUT)/power_groups.txt

# A missing SPEF must fail before the design is read, and an activity file cut to its first
# 2000 pins must fail the annotation.
power-groups-selftest:
	mkdir -p $(POWER_SELFTEST_OUT)/spef $(POWER_SELFTEST_OUT)/activity
	@status=0; \
	$(call power_session,$(POWER_SELFTEST_OUT)/spef,$(POWER_SELFTEST_OUT)/missing.spef,$(POWER_ACTIVITY)) || status=$$?; \
	grep '^POWER ERROR' $(POWER_SELFTEST_OUT)/spef/power_groups.log | cut -c1-200 || true; \
	if [ $$status -ne 2 ] || ! grep -q '^POWER ERROR input: missing or empty file .*missing.spef' $(POWER_SELFTEST_OUT)/spef/power_groups.log; then \
	  echo "power groups did not fail a missing SPEF (status $$status)"; exit 1; fi; \
	echo "power groups failed a missing SPEF, as it must"; \
	awk '!/^set "::so::activity/ || ++kept <= 2000' $(POWER_ACTIVITY) >$(POWER_SELFTEST_OUT)/activity.tcl; \
	status=0; \
	$(call power_session,$(POWER_SELFTEST_OUT)/activity,$(POWER_SPEF),$(POWER_SELFTEST_OUT)/activity.tcl) || status=$$?; \
	grep '^POWER ERROR' $(POWER_SELFTEST_OUT)/activity/power_groups.log | cut -c1-200 || true; \
	if [ $$status -ne 2 ] || ! grep -q '^POWER ERROR annotation: [0-9.]* % of [0-9]* pins annotated, at least' $(POWER_SELFTEST_OUT)/activity/power_groups.log; then \
	  echo "power groups did not fail an activity file cut to 2000 pins (status $$status)"; exit 1; fi; \
	echo "power groups failed an activity file cut to 2000 pins, as it must"

own-power-groups-base:
	$(MAKE) --no-print-directory power-groups REVISION=base
own-power-groups-north:
	$(MAKE) --no-print-directory power-groups REVISION=north
own-power-groups-selftest: power-groups-selftest
