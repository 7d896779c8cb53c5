VIEW_ERROR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT ?= $(VIEW_ERROR_ROOT)
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
VIEW_ERROR_THREADS ?= 2

# INPUTS
VIEW_ERROR_TOP ?= latency_monitor
VIEW_ERROR_PARTITIONS ?= u_stage0 u_stage1 u_stage2 u_stage3
VIEW_ERROR_REVISIONS ?= base north
VIEW_ERROR_MODES ?= func shift
VIEW_ERROR_CORNERS ?= SS FF
VIEW_ERROR_BUILD ?= $(PROJECT_ROOT)/build
VIEW_ERROR_VIEWS ?= $(VIEW_ERROR_BUILD)/latency_monitor/views
VIEW_ERROR_VIEW_SS ?= $(VIEW_ERROR_VIEWS)/table_stage_slow.lib
VIEW_ERROR_VIEW_FF ?= $(VIEW_ERROR_VIEWS)/table_stage_fast.lib
VIEW_ERROR_STAGE_NETLIST ?= $(VIEW_ERROR_BUILD)/table_stage/results/asap7/table_stage/base/6_final.v
VIEW_ERROR_STAGE_SPEF_SS ?= $(VIEW_ERROR_BUILD)/signoff/table_stage/parasitics/SS.spef
VIEW_ERROR_STAGE_SPEF_FF ?= $(VIEW_ERROR_BUILD)/signoff/table_stage/parasitics/FF.spef
VIEW_ERROR_SDC_func ?= $(PROJECT_ROOT)/constraints/latency_monitor.sdc
VIEW_ERROR_SDC_shift ?= $(PROJECT_ROOT)/constraints/latency_monitor_shift.sdc
VIEW_ERROR_OUT ?= $(PROJECT_ROOT)/build/view_error

view_error_top_netlist = $(VIEW_ERROR_BUILD)/latency_monitor/results/asap7/latency_monitor/$(1)/6_final.v
view_error_top_spef = $(VIEW_ERROR_BUILD)/signoff/latency_monitor-$(1)/parasitics/$(2).spef

# The kit has a second SIMPLE library of RVT at FF (250407). The platform reads the 211120 one.
VIEW_ERROR_LIB_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
include $(PROJECT_ROOT)/flow/common/gate_libs.mk
view_error_libs = $(call gate_libs,$(filter-out %_250407.lib.gz,$(sort $(wildcard $(VIEW_ERROR_LIB_FOLDER)/asap7sc7p5t_*_*VT_$(1)_nldm_2*.lib*)))) \
  $(VIEW_ERROR_LIB_FOLDER)/fakeregfile_128x64.lib

# One session. $(1) revision, $(2) flat or view, $(3) mode, $(4) corner, $(5) file name,
# $(6) the flat session's file name when not the usual one
view_error_session = VIEW_ERROR_TIMING=$(2) VIEW_ERROR_REVISION=$(1) VIEW_ERROR_MODE=$(3) VIEW_ERROR_CORNER=$(4) \
  VIEW_ERROR_TOP=$(VIEW_ERROR_TOP) VIEW_ERROR_PARTITIONS="$(VIEW_ERROR_PARTITIONS)" \
  VIEW_ERROR_LIBS="$(call view_error_libs,$(4))" VIEW_ERROR_SDC=$(VIEW_ERROR_SDC_$(3)) \
  VIEW_ERROR_REFERENCE_SDC=$(VIEW_ERROR_BUILD)/signoff/latency_monitor-$(1)/timing/$(3)/$(4)/effective.sdc \
  VIEW_ERROR_TOP_NETLIST=$(call view_error_top_netlist,$(1)) VIEW_ERROR_TOP_SPEF=$(call view_error_top_spef,$(1),$(4)) \
  VIEW_ERROR_STAGE_NETLIST=$(VIEW_ERROR_STAGE_NETLIST) VIEW_ERROR_STAGE_SPEF=$(VIEW_ERROR_STAGE_SPEF_$(4)) \
  VIEW_ERROR_STAGE_VIEW=$(VIEW_ERROR_VIEW_$(4)) VIEW_ERROR_FLAT=$(VIEW_ERROR_OUT)/$(or $(6),$(1)_flat_$(3)_$(4)).tsv \
  VIEW_ERROR_OUT=$(VIEW_ERROR_OUT)/$(5).tsv \
  $(STA) -no_init -no_splash -threads $(VIEW_ERROR_THREADS) -exit $(PROJECT_ROOT)/scripts/view_error.tcl \
  >$(VIEW_ERROR_OUT)/$(5).log 2>&1

# Flat session, then the view session that compares with it. A session counts only with its
# closing line in the log and its last row in the table file, whatever its status.
define view_error_run
for timing in flat view; do \
  name=$(1)_$${timing}_$(2)_$(3); start=$$(date +%s); status=0; \
  rm -f $(VIEW_ERROR_OUT)/$$name.tsv; \
  $(call view_error_session,$(1),$$timing,$(2),$(3),$$name) || status=$$?; \
  grep '^VIEW ERROR' $(VIEW_ERROR_OUT)/$$name.log | cut -c1-200 || true; \
  if ! grep -q '^view_error $(1)/'$$timing'/$(2)/$(3): done' $(VIEW_ERROR_OUT)/$$name.log \
      || [ "$$(tail -n 1 $(VIEW_ERROR_OUT)/$$name.tsv 2>/dev/null)" != "$$(printf 'end\t$(1)\t%s\t$(2)\t$(3)' $$timing)" ]; then \
    echo "VIEW ERROR $(1)/$$timing/$(2)/$(3)/run: status $$status, see $(VIEW_ERROR_OUT)/$$name.log"; exit 2; fi; \
  echo "view_error $$name: $$(( $$(date +%s) - start )) s"; \
done;
endef

.PHONY: view-error view-error-selftest

view-error: $(GATE_LIBS)
	mkdir -p $(VIEW_ERROR_OUT)
	@set -e; \
	$(foreach revision,$(VIEW_ERROR_REVISIONS),$(foreach mode,$(VIEW_ERROR_MODES),$(foreach corner,$(VIEW_ERROR_CORNERS),\
	  $(call view_error_run,$(revision),$(mode),$(corner))))) \
	{ printf '%-6s %-6s %-3s %-7s %-6s %9s %9s %9s  %s\n' revision mode \
	    corner group check view_ps flat_ps error_ps 'worst flat path'; \
	  for file in $(foreach revision,$(VIEW_ERROR_REVISIONS),$(foreach mode,$(VIEW_ERROR_MODES),$(foreach corner,$(VIEW_ERROR_CORNERS),\
	      $(VIEW_ERROR_OUT)/$(revision)_view_$(mode)_$(corner).tsv))); do \
	    awk -F '\t' '$$1 == "error" { printf "%-6s %-6s %-3s %-7s %-6s %9s %9s %9s  %s -> %s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$12, $$13 }' $$file; \
	  done; } >$(VIEW_ERROR_OUT)/table.txt
	@rows=$$(grep -c '^[bn]' $(VIEW_ERROR_OUT)/table.txt); \
	expected=$$(( 14 * $(words $(VIEW_ERROR_REVISIONS)) * $(words $(VIEW_ERROR_MODES)) * $(words $(VIEW_ERROR_CORNERS)) )); \
	if [ $$rows -ne $$expected ]; then echo "VIEW ERROR table: $$rows rows, $$expected expected"; exit 2; fi; \
	cat $(VIEW_ERROR_OUT)/table.txt

# A group without a pin and a flat session cut short must each fail the view session.
view-error-selftest: $(GATE_LIBS)
	mkdir -p $(VIEW_ERROR_OUT)
	@printf 'group\tprobe\t1\n' >$(VIEW_ERROR_OUT)/selftest_short.tsv; \
	status=0; \
	VIEW_ERROR_GROUPS='probe probe_* missing no_such_pin*' \
	$(call view_error_session,base,view,func,SS,selftest_group,selftest_short) || status=$$?; \
	grep '^VIEW ERROR' $(VIEW_ERROR_OUT)/selftest_group.log | cut -c1-160; \
	if [ $$status -ne 2 ] || ! grep -q '^VIEW ERROR .*/group: missing matches no pin' $(VIEW_ERROR_OUT)/selftest_group.log; then \
	  echo "view_error did not fail a group without a pin (status $$status)"; exit 1; fi; \
	status=0; \
	$(call view_error_session,base,view,func,SS,selftest_flat,selftest_short) || status=$$?; \
	grep '^VIEW ERROR' $(VIEW_ERROR_OUT)/selftest_flat.log | cut -c1-160; \
	if [ $$status -ne 2 ] || ! grep -q '^VIEW ERROR .*/flat: .* is not a complete flat session' $(VIEW_ERROR_OUT)/selftest_flat.log; then \
	  echo "view_error did not fail a flat session cut short (status $$status)"; exit 1; fi; \
	echo "view_error failed a group without a pin and a flat session cut short, as it must"
