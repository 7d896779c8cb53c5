SHELL := /bin/bash
CLOCK_REPORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT ?= $(CLOCK_REPORT_ROOT)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
OPENROAD ?= openroad
PYTHON ?= python3
REVISION ?= base
CLOCK_THREADS ?= 1

# INPUTS
CLOCK_ODB ?= $(PROJECT_ROOT)/build/latency_monitor/results/asap7/latency_monitor/$(REVISION)/6_final.odb
CLOCK_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/latency_monitor-$(REVISION)
CLOCK_VIEWS ?= $(PROJECT_ROOT)/build/latency_monitor/views
CLOCK_SDC ?= $(PROJECT_ROOT)/constraints/latency_monitor.sdc
CLOCK_PARTITIONS ?= u_stage0 u_stage1 u_stage2 u_stage3
CLOCK_CORNERS ?= SS TT FF
CLOCK_OUT ?= $(abspath $(BUILD))/clock_report/$(REVISION)
clock_role_SS := slow
clock_role_TT := typical
clock_role_FF := fast

# LIMITS
# The partition's views hold for a clock edge of up to 20 ps at its pin (specification, "Clocks,
# scan and clock gates"). Port registers stay within the specification's port skew of the mean.
CLOCK_SLEW_BOUND ?= 20
CLOCK_PORT_SKEW ?= 47.15

# Libraries as sign-off's timing session reads them: the kit's views of the corner, with the clock
# gate copies of the sequential ones, the macro's typical view and the partition's view.
CLOCK_LIB_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
include $(PROJECT_ROOT)/flow/common/gate_libs.mk
clock_libs = $(call gate_libs,$(filter-out %_250407.lib.gz,$(sort $(wildcard $(CLOCK_LIB_FOLDER)/asap7sc7p5t_*_*VT_$(1)_nldm_2*.lib*)))) \
  $(CLOCK_LIB_FOLDER)/fakeregfile_128x64.lib $(CLOCK_VIEWS)/table_stage_$(clock_role_$(1)).lib

# One session a corner. $(1) corner, $(2) output folder
clock_session = CLOCK_CORNER=$(1) CLOCK_ROLE=$(clock_role_$(1)) CLOCK_MODE=func CLOCK_NAME=core_clk \
  CLOCK_LIBS="$(call clock_libs,$(1))" CLOCK_ODB=$(abspath $(CLOCK_ODB)) \
  CLOCK_SPEF=$(abspath $(CLOCK_SIGNOFF))/parasitics/$(1).spef CLOCK_SDC=$(abspath $(CLOCK_SDC)) \
  CLOCK_ROOT=$(PROJECT_ROOT) CLOCK_PARTITIONS="$(CLOCK_PARTITIONS)" CLOCK_FACTS=$(2)/$(1).tsv \
  $(OPENROAD) -no_init -no_splash -threads $(CLOCK_THREADS) -exit $(CLOCK_REPORT_ROOT)/scripts/clock_report.tcl \
  >$(2)/$(1).log 2>&1

# A session that ends without its closing line has crashed, whatever its status.
define clock_measure
rm -f $(2)/$(1).tsv; status=0; \
$(call clock_session,$(1),$(2)) || status=$$?; \
grep '^CLOCK \|^clock ' $(2)/$(1).log || true; \
grep -q '^clock $(1): measured' $(2)/$(1).log || { echo "CLOCK ERROR $(1)/run: status $$status, see $(2)/$(1).log"; status=2; }; \
[ $$status -le $$worst ] || worst=$$status;
endef

# $(1) corners, $(2) output folder, $(3) slew bound, $(4) port skew bound, $(5) report name
clock_judge = $(PYTHON) $(CLOCK_REPORT_ROOT)/scripts/clock_report.py \
  --facts $(foreach corner,$(1),$(corner)=$(2)/$(corner).tsv) --signoff $(abspath $(CLOCK_SIGNOFF)) \
  --partitions $(CLOCK_PARTITIONS) --slew-bound $(3) --port-skew $(4) \
  --title "Clock report of $(abspath $(CLOCK_ODB)) with sign-off's parasitics of $(abspath $(CLOCK_SIGNOFF)), written by make clock-report (scripts/clock_report.tcl, scripts/clock_report.py)" \
  --text $(2)/$(5).txt --json $(2)/$(5).json

.PHONY: clock-report clock-report-selftest own-clock-report-base own-clock-report-north own-clock-report-selftest

clock-report: $(GATE_LIBS)
	mkdir -p $(CLOCK_OUT)
	@worst=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_measure,$(corner),$(CLOCK_OUT))) \
	status=0; \
	$(call clock_judge,$(CLOCK_CORNERS),$(CLOCK_OUT),$(CLOCK_SLEW_BOUND),$(CLOCK_PORT_SKEW),clock_report) || status=$$?; \
	[ $$status -le $$worst ] || worst=$$status; \
	exit $$worst

# SELF-TEST
# One session at SS. Each bound is set just above and just below the figure that the intact
# bounds measured: above, its check must hold; below, it must fail on the worst pin or register.
# Facts without their closing line must stop the judge.
CLOCK_CASE := $(abspath $(BUILD))/clock_report/selftest
clock_worst = $(PYTHON) -c 'import json, sys; corner = json.load(open(sys.argv[1]))["corners"]["SS"]; $(1)' $(CLOCK_CASE)/intact.json
clock_worst_slew = $(call clock_worst,pin = max(corner["partitions"]$(comma) key=lambda name: corner["partitions"][name]["slew"]); \
  print(pin$(comma) "%.1f" % corner["partitions"][pin]["slew"]))
clock_worst_skew = $(call clock_worst,name = corner["worst_port_register"]; \
  print(name$(comma) "%.2f" % abs(corner["port_registers"][name]["offset"])))
comma := ,

# $(1) case, $(2) slew bound, $(3) port skew bound, $(4) status and $(5) line that it must give,
# $(6) line that it must not give
define clock_case
status=0; \
$(call clock_judge,SS,$(CLOCK_CASE),$(2),$(3),$(1)) >$(CLOCK_CASE)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq $(4) ] && grep -qF -- "$(5)" $(CLOCK_CASE)/$(1).log && ! grep -qF -- "$(6)" $(CLOCK_CASE)/$(1).log; then \
  echo "clock report $(1): status $$status as it must be"; grep -m1 -F -- "$(5)" $(CLOCK_CASE)/$(1).log | cut -c1-200; \
else \
  echo "clock report $(1): status $$status, not $(4) with '$(5)', see $(CLOCK_CASE)/$(1).log"; failed=1; \
fi;
endef

clock-report-selftest: $(GATE_LIBS)
	rm -rf $(CLOCK_CASE)
	mkdir -p $(CLOCK_CASE)
	@worst=0; \
	$(call clock_measure,SS,$(CLOCK_CASE)) \
	[ $$worst -eq 0 ] || { echo "clock report self-test: the SS session failed"; exit 2; }; \
	status=0; \
	$(call clock_judge,SS,$(CLOCK_CASE),$(CLOCK_SLEW_BOUND),$(CLOCK_PORT_SKEW),intact) >$(CLOCK_CASE)/intact.log 2>&1 || status=$$?; \
	[ $$status -le 1 ] || { cat $(CLOCK_CASE)/intact.log; echo "clock report self-test: the intact facts gave status $$status"; exit 2; }; \
	read slew_pin slew <<<"$$($(clock_worst_slew))"; \
	read skew_name skew <<<"$$($(clock_worst_skew))"; \
	echo "worst partition clock slew at SS $$slew ps at $$slew_pin, worst port register $$skew_name $$skew ps off the mean"; \
	slew_above=$$(awk "BEGIN { printf \"%.1f\", $$slew + 0.1 }"); slew_below=$$(awk "BEGIN { printf \"%.1f\", $$slew - 0.1 }"); \
	skew_above=$$(awk "BEGIN { printf \"%.2f\", $$skew + 0.01 }"); skew_below=$$(awk "BEGIN { printf \"%.2f\", $$skew - 0.01 }"); \
	failed=0; \
	$(call clock_case,slew_above,$$slew_above,1000,0,clock report: pass,CLOCK FAIL) \
	$(call clock_case,slew_below,$$slew_below,1000,1,CLOCK FAIL SS/partition_slew/$$slew_pin: $$slew ps$(comma) over the $$slew_below ps bound,CLOCK ERROR) \
	$(call clock_case,skew_above,1000,$$skew_above,0,clock report: pass,CLOCK FAIL) \
	$(call clock_case,skew_below,1000,$$skew_below,1,CLOCK FAIL SS/port_skew/$$skew_name: clocked,CLOCK ERROR) \
	sed '$$d' $(CLOCK_CASE)/SS.tsv >$(CLOCK_CASE)/SS.part && mv $(CLOCK_CASE)/SS.part $(CLOCK_CASE)/SS.tsv; \
	$(call clock_case,truncated,$(CLOCK_SLEW_BOUND),$(CLOCK_PORT_SKEW),2,CLOCK ERROR SS/facts: $(CLOCK_CASE)/SS.tsv has no closing line,CLOCK FAIL) \
	[ $$failed -eq 0 ] && echo "clock report self-test: every bad input failed as it must"

# LANE STEPS
own-clock-report-base own-clock-report-north:
	$(MAKE) --no-print-directory clock-report REVISION=$(subst own-clock-report-,,$@)
own-clock-report-selftest: clock-report-selftest
