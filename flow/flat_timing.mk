FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT ?= $(FLAT_ROOT)
FLOW_HOME ?= /opt/orfs/flow
REVISION ?= base
STA ?= sta
FLAT_THREADS ?= 2

# INPUTS
FLAT_TOP ?= latency_monitor
FLAT_PARTITIONS ?= u_stage0 u_stage1 u_stage2 u_stage3
FLAT_TOP_NETLIST ?= $(PROJECT_ROOT)/build/latency_monitor/results/asap7/latency_monitor/$(REVISION)/6_final.v
FLAT_TOP_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/latency_monitor-$(REVISION)
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef
FLAT_STAGE_NETLIST ?= $(PROJECT_ROOT)/build/table_stage/results/asap7/table_stage/base/6_final.v
FLAT_STAGE_SPEF_SS ?= $(PROJECT_ROOT)/build/signoff/table_stage/parasitics/SS.spef
FLAT_STAGE_SPEF_FF ?= $(PROJECT_ROOT)/build/signoff/table_stage/parasitics/FF.spef
FLAT_SDC_func ?= $(PROJECT_ROOT)/constraints/latency_monitor.sdc
FLAT_SDC_shift ?= $(PROJECT_ROOT)/constraints/latency_monitor_shift.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_OUT ?= $(PROJECT_ROOT)/build/flat_timing

# The kit has a second SIMPLE library of RVT at FF (250407). The platform reads the 211120 one.
FLAT_LIB_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
include $(PROJECT_ROOT)/flow/common/gate_libs.mk
flat_libs = $(call gate_libs,$(filter-out %_250407.lib.gz,$(sort $(wildcard $(FLAT_LIB_FOLDER)/asap7sc7p5t_*_*VT_$(1)_nldm_2*.lib*)))) \
  $(FLAT_LIB_FOLDER)/fakeregfile_128x64.lib

# One session a mode and corner. $(1) mode, $(2) corner, $(3) top SPEF, $(4) log and report name,
# $(5) constraints that name the port budgets' reference register, when not sign-off's own,
# $(6) crossing report
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
  FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
  FLAT_REFERENCE_SDC=$(or $(5),$(FLAT_TOP_SIGNOFF)/timing/$(1)/$(2)/effective.sdc) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(3) \
  FLAT_STAGE_NETLIST=$(FLAT_STAGE_NETLIST) FLAT_STAGE_SPEF=$(FLAT_STAGE_SPEF_$(2)) \
  FLAT_REPORT=$(FLAT_OUT)/$(4).rpt $(if $(FLAT_PATCH_CELLS),FLAT_PATCH_CELLS="$(FLAT_PATCH_CELLS)") \
  $(if $(6),FLAT_CROSSINGS=$(6)) \
  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl \
  >$(FLAT_OUT)/$(4).log 2>&1

# A session that ends without its closing line has crashed, whatever its status.
define flat_run
start=$$(date +%s); status=0; \
$(call flat_session,$(1),$(2),$(FLAT_TOP_SPEF_$(2)),$(1)_$(2),,$(FLAT_CROSSINGS_OUT)/$(1)_$(2).txt) || status=$$?; \
grep '^FLAT \|^flat ' $(FLAT_OUT)/$(1)_$(2).log || true; \
grep -q '^flat $(1)/$(2): ' $(FLAT_OUT)/$(1)_$(2).log || { echo "FLAT ERROR $(1)/$(2)/run: status $$status, see $(FLAT_OUT)/$(1)_$(2).log"; status=2; }; \
echo "flat $(1)/$(2): status $$status, $$(( $$(date +%s) - start )) s"; \
[ $$status -le $$worst ] || worst=$$status;
endef

# CROSSINGS
# Functional setup at SS and hold at FF of the paths between the top and the partitions and
# between partitions, with each worst path's reconvergence credit, one part a session.
FLAT_CROSSINGS_OUT ?= $(FLAT_OUT)/$(REVISION)
flat_crossing_parts = $(if $(filter func,$(FLAT_MODES)),$(foreach corner,$(filter SS FF,$(FLAT_CORNERS)),$(FLAT_CROSSINGS_OUT)/func_$(corner).txt))

define flat_crossings
missing=0; \
for part in $(flat_crossing_parts); do [ -f $$part ] || { echo "FLAT ERROR crossings: no $$part"; missing=1; }; done; \
if [ $$missing -eq 0 ]; then \
  { echo "Crossing slacks of $(FLAT_TOP) $(REVISION), flat, written by make flat-timing (scripts/flat_timing.tcl) from $(FLAT_TOP_NETLIST) and $(FLAT_STAGE_NETLIST)"; \
    echo "with the parasitics of $(FLAT_TOP_SIGNOFF) and $(FLAT_STAGE_SPEF_SS) ($(FLAT_STAGE_SPEF_FF) at FF)"; \
    echo; \
    for part in $(flat_crossing_parts); do sed -n '3,/^$$/p' $$part; done; \
    for part in $(flat_crossing_parts); do echo; cat $$part; done; } >$(FLAT_CROSSINGS_OUT)/crossings.txt; \
  echo "flat crossings: $(FLAT_CROSSINGS_OUT)/crossings.txt"; \
else \
  [ $$worst -ge 2 ] || worst=2; \
fi;
endef

.PHONY: flat-timing flat-timing-selftest

flat-timing: $(GATE_LIBS)
	mkdir -p $(FLAT_OUT) $(FLAT_CROSSINGS_OUT)
	rm -f $(FLAT_CROSSINGS_OUT)/crossings.txt $(flat_crossing_parts)
	@worst=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	$(if $(flat_crossing_parts),$(flat_crossings)) \
	exit $$worst

# The top's SPEF replaced by the partition's must fail the annotation, and a reference register
# inside a partition must fail the reference.
flat-timing-selftest: $(GATE_LIBS)
	mkdir -p $(FLAT_OUT)
	@status=0; \
	$(call flat_session,func,SS,$(FLAT_STAGE_SPEF_SS),selftest) || status=$$?; \
	grep '^FLAT ERROR' $(FLAT_OUT)/selftest.log | cut -c1-160 || true; \
	if [ $$status -ne 2 ] || ! grep -q '^FLAT ERROR func/SS/annotation: [1-9]' $(FLAT_OUT)/selftest.log; then \
	  echo "flat timing did not fail the annotation with the partition's SPEF at the top (status $$status)"; exit 1; fi; \
	echo "flat timing failed the annotation with the partition's SPEF at the top, as it must"; \
	sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$(firstword $(FLAT_PARTITIONS))/u_result/result_valid_reg/CLK}]|' \
	  $(FLAT_TOP_SIGNOFF)/timing/func/SS/effective.sdc >$(FLAT_OUT)/selftest_reference.sdc; \
	status=0; \
	$(call flat_session,func,SS,$(FLAT_TOP_SPEF_SS),selftest_reference,$(FLAT_OUT)/selftest_reference.sdc) || status=$$?; \
	grep '^FLAT ERROR' $(FLAT_OUT)/selftest_reference.log | cut -c1-160 || true; \
	if [ $$status -ne 2 ] || ! grep -q '^FLAT ERROR func/SS/reference: .* lies in a partition' $(FLAT_OUT)/selftest_reference.log; then \
	  echo "flat timing did not fail a reference register inside a partition (status $$status)"; exit 1; fi; \
	echo "flat timing failed a reference register inside a partition, as it must"
