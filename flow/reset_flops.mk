RESET_FLOPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
REVISION ?= base
RESET_FLOPS_NETLIST ?= $(RESET_FLOPS_ROOT)/build/latency_monitor/results/asap7/latency_monitor/$(REVISION)/1_2_yosys.v
RESET_FLOPS_WORK ?= $(RESET_FLOPS_ROOT)/build/reset_flops
reset_flops = $(PYTHON) $(RESET_FLOPS_ROOT)/scripts/reset_flops.py

.PHONY: latency_monitor-reset-flops latency_monitor-reset-flops-selftest
latency_monitor-reset-flops:
	$(reset_flops) --netlist $(RESET_FLOPS_NETLIST)

# Each case in tests/cases edits a copy of the netlist, and the check must fail on the item that
# its first line names, with the text after it.
latency_monitor-reset-flops-selftest:
	mkdir -p $(RESET_FLOPS_WORK)/selftest
	@[ -f $(RESET_FLOPS_NETLIST) ] || { echo "reset flops selftest: no $(RESET_FLOPS_NETLIST)"; exit 1; }
	@for case in $(RESET_FLOPS_ROOT)/tests/cases/reset_flops_*.awk; do \
	  name=$$(basename $$case .awk); \
	  read -r item text <<<"$$(sed -n 's/^# expect: *//p' $$case)"; \
	  log=$(RESET_FLOPS_WORK)/selftest/$$name.log; \
	  edited=$(RESET_FLOPS_WORK)/selftest/$$name.v; \
	  if ! awk -f $$case $(RESET_FLOPS_NETLIST) >$$edited 2>$$log; then \
	    echo "reset flops selftest: cannot make the case $$name (see $$log)"; exit 1; \
	  fi; \
	  status=0; \
	  $(reset_flops) --netlist $$edited >>$$log 2>&1 || status=$$?; \
	  rm -f $$edited; \
	  if [ $$status -ne 1 ]; then \
	    echo "reset flops check gave exit $$status on the bad case $$name (see $$log)"; exit 1; \
	  fi; \
	  if ! grep -F -- "RESET FAIL $$item:" $$log | grep -qF -- "$$text"; then \
	    echo "reset flops check failed $$name, but not on $$item with '$$text' (see $$log)"; exit 1; \
	  fi; \
	  echo "reset flops check failed $$name on $$item, as it must"; \
	done
