MUTANT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(MUTANT_DIR)/../..)
MUTANT_OUT ?= $(abspath $(or $(BUILD),$(PROJECT_ROOT)/build))/mutant_proofs
MUTANT_TIMEOUT ?= 1500

# The proofs run on the RTL under MUTANT_ROOT.
MUTANT_ROOT ?= $(PROJECT_ROOT)

COUNTER_SOURCES := rtl/clock_gate.sv rtl/event_counter.sv
STAGE_SOURCES := rtl/latency_monitor_pkg.sv rtl/clock_gate.sv rtl/sram_2p_128x64.sv \
    rtl/stage_bucket_check.sv rtl/stage_bucket_match.sv rtl/stage_late_select.sv \
    rtl/stage_latency_order.sv rtl/stage_latency_reduce.sv rtl/stage_valid_array.sv \
    rtl/table_stage.sv
CHECKED_SOURCES := $(STAGE_SOURCES) $(MUTANT_DIR)/table_stage_checked.sv

.PHONY: mutant-proofs mutant-proofs-selftest mutant-proof-counter-gate mutant-proof-array-write \
    mutant-proof-ahead-release mutant-proof-ahead-release-step mutant-proof-top-conditions mutant-proof-lap-write

# MITER
# $(1) folder, $(2) settings for prepare.tcl, $(3) files for sby
define mutant_prepare
	rm -rf $(MUTANT_OUT)/$(1)
	mkdir -p $(MUTANT_OUT)/$(1)
	cd $(MUTANT_ROOT) && env $(2) PROOF_OUTPUT=$(MUTANT_OUT)/$(1)/$(if $(findstring PROOF_SINGLE,$(2)),model,miter).il \
	    yosys -q -l $(MUTANT_OUT)/$(1)/prepare.log -c $(MUTANT_DIR)/prepare.tcl
	cp $(addprefix $(MUTANT_DIR)/,$(3)) $(MUTANT_OUT)/$(1)/
endef

# PASS
# $(1) folder, $(2) sby file, $(3) task
define mutant_pass
	status=0; cd $(MUTANT_OUT)/$(1) && timeout $(MUTANT_TIMEOUT) sby -f $(2) $(3) > sby.log 2>&1 || status=$$?; \
	    tail -n 4 $(MUTANT_OUT)/$(1)/sby.log; \
	    if [ $$status -ne 0 ]; then echo "$(1): no pass (sby exit $$status)"; exit 1; fi
endef

# FAIL
# A self-test passes only on a base-case counterexample, never on an induction trace, an error or
# a time-out.
define mutant_fail
	status=0; cd $(MUTANT_OUT)/$(1) && timeout $(MUTANT_TIMEOUT) sby -f $(2) $(3) > sby.log 2>&1 || status=$$?; \
	    tail -n 4 $(MUTANT_OUT)/$(1)/sby.log; \
	    if [ $$status -ne 2 ] || ! grep -qE "counterexample trace( \[basecase\])?:" $(MUTANT_OUT)/$(1)/sby.log; then \
	        echo "$(1): the check did not fail on a known difference (sby exit $$status)"; exit 1; fi
endef

COUNTER_ENABLE := PROOF_TOP=event_counter PROOF_SOURCES="$(COUNTER_SOURCES)" PROOF_PARAMETERS="-G INCREMENT_BITS=1"
STAGE_CUT := PROOF_TOP=table_stage_checked PROOF_SOURCES="$(CHECKED_SOURCES)" PROOF_ENABLES=1 \
    PROOF_CUT=1 PROOF_ASSUME=row_step_safe
STAGE_OBSERVED := PROOF_TOP=table_stage PROOF_SOURCES="$(STAGE_SOURCES)" PROOF_ENABLES=1 \
    PROOF_STATE="gold/* gold/w:p2_evicted %d gold/w:p2_took_mask %d" \
    PROOF_MATCHES=$(MUTANT_OUT)/ahead_release/matches.svh \
    PROOF_OBSERVED="result_count result_newest result_largest"

mutant-proofs: mutant-proof-counter-gate mutant-proof-array-write mutant-proof-ahead-release \
    mutant-proof-ahead-release-step mutant-proof-top-conditions mutant-proof-lap-write

# EVENT COUNTER
# Both copies start from one arbitrary state behind the clock gate's latch model (k-induction).
mutant-proof-counter-gate:
	@echo "=== collector insert overflow counter: '~rst_n' stuck at 1 in the gate enable"
	$(call mutant_prepare,counter_gate,$(COUNTER_ENABLE) MUTANT_MODE=const1 \
	    MUTANT_SRC=rtl/event_counter.sv:17.34-17.40 MUTANT_PORT=Y,event_counter.sby event_counter_proof.sv)
	$(call mutant_pass,counter_gate,event_counter.sby)

# VALID ARRAY WRITE
# One cycle of both copies from a shared arbitrary state, wherever the stage is in reset or its
# slot valid invariant holds, and the invariant itself by k-induction on the original.
mutant-proof-array-write:
	@echo "=== table stage: p2_room stuck at 1 in the valid array write"
	$(call mutant_prepare,array_write,$(STAGE_CUT) MUTANT_MODE=const1 \
	    MUTANT_SRC=rtl/table_stage.sv:508.37-508.55 MUTANT_PORT=B,table_stage_step.sby)
	$(call mutant_pass,array_write,table_stage_step.sby)
	$(call mutant_prepare,row_invariant,PROOF_TOP=table_stage_checked PROOF_SOURCES="$(CHECKED_SOURCES)" \
	    PROOF_ENABLES=1 PROOF_SINGLE=1,table_stage_invariant.sby table_stage_invariant.sv)
	$(call mutant_pass,row_invariant,table_stage_invariant.sby)

# AHEAD RELEASE
# Bounded. The wrapper compares results only for releases, holds the stage enable across
# back-to-back probes and keeps scan shift off, as the top does (top conditions below). The step
# check after it turns this into a proof.
mutant-proof-ahead-release:
	@echo "=== table stage: ahead check releases without enable, kind and occupancy (bounded)"
	$(call mutant_prepare,ahead_release,$(STAGE_OBSERVED) MUTANT_MODE=const1 \
	    MUTANT_SRC=rtl/stage_bucket_check.sv:41.21-41.68 MUTANT_DRIVES=u_ahead_check.releases MUTANT_PORT=A,table_stage_observed.sby table_stage_proof.sv)
	$(call mutant_pass,ahead_release,table_stage_observed.sby,bmc)

# AHEAD RELEASE STEP
# One cycle of both copies from present states that may differ in the ahead check's eviction and
# took mask and in the results, wherever the original's ahead invariant holds, and that invariant
# by k-induction on the original under the wrapper's conditions.
STAGE_AHEAD := PROOF_TOP=table_stage_ahead_checked \
    PROOF_SOURCES="$(STAGE_SOURCES) $(MUTANT_DIR)/table_stage_ahead_checked.sv"
AHEAD_STEP := $(STAGE_AHEAD) PROOF_OBSERVED="result_count result_newest result_largest" \
    PROOF_SEPARATE="u_stage.p2_evicted u_stage.p2_took_mask result_count result_newest result_largest"
AHEAD_MUTATION := MUTANT_SRC=rtl/stage_bucket_check.sv:41.21-41.68 \
    MUTANT_DRIVES=u_stage.u_ahead_check.releases MUTANT_PORT=A

# $(1) folder, $(2) settings for table_stage_ahead_prepare.tcl, $(3) files for sby
define ahead_prepare
	rm -rf $(MUTANT_OUT)/$(1)
	mkdir -p $(MUTANT_OUT)/$(1)
	cd $(MUTANT_ROOT) && env $(2) PROOF_OUTPUT=$(MUTANT_OUT)/$(1)/miter.il \
	    PROOF_MATCHES=$(MUTANT_OUT)/$(1)/matches.svh \
	    yosys -q -l $(MUTANT_OUT)/$(1)/prepare.log -c $(MUTANT_DIR)/table_stage_ahead_prepare.tcl
	cp $(addprefix $(MUTANT_DIR)/,$(3)) $(MUTANT_OUT)/$(1)/
endef

mutant-proof-ahead-release-step:
	@echo "=== table stage: ahead check releases without enable, kind and occupancy (one step)"
	$(call ahead_prepare,ahead_step,$(AHEAD_STEP) MUTANT_MODE=const1 $(AHEAD_MUTATION),table_stage_ahead_step.sby table_stage_ahead_step.sv)
	$(call mutant_pass,ahead_step,table_stage_ahead_step.sby)
	$(call mutant_prepare,ahead_invariant,$(STAGE_AHEAD) PROOF_ENABLES=1 PROOF_SINGLE=1,table_stage_ahead_invariant.sby table_stage_ahead_invariant.sv)
	$(call mutant_pass,ahead_invariant,table_stage_ahead_invariant.sby,prove)

# TOP CONDITIONS
# The ahead check's conditions on the stage enable and on the collector, proved on the top with
# the table stages boxed (their outputs free), and on two collectors.
TOP_SOURCES := rtl/latency_monitor_pkg.sv rtl/bucket_hash.sv rtl/clock_gate.sv rtl/collector.sv \
    rtl/config_registers.sv rtl/event_counter.sv rtl/event_input.sv rtl/event_queue.sv \
    rtl/flow_state.sv rtl/insert_priority.sv rtl/probe_issue.sv rtl/ready_select.sv \
    rtl/reset_stage.sv rtl/reset_synchronizer.sv rtl/sample_fifo.sv rtl/sram_2p_128x64.sv \
    $(filter-out rtl/latency_monitor_pkg.sv rtl/clock_gate.sv rtl/sram_2p_128x64.sv,$(STAGE_SOURCES)) \
    rtl/latency_monitor.sv
TOP_MODEL := PROOF_TOP=top_conditions_model PROOF_BOXES=table_stage \
    PROOF_SOURCES="$(TOP_SOURCES) $(MUTANT_DIR)/top_conditions_model.sv"
TOP_COLLECTOR := PROOF_TOP=top_collector_proof \
    PROOF_SOURCES="rtl/latency_monitor_pkg.sv rtl/clock_gate.sv rtl/event_counter.sv rtl/collector.sv $(MUTANT_DIR)/top_collector_proof.sv"

# $(1) folder, $(2) settings for top_prepare.tcl, $(3) files for sby
define top_prepare
	rm -rf $(MUTANT_OUT)/$(1)
	mkdir -p $(MUTANT_OUT)/$(1)
	cd $(MUTANT_ROOT) && env $(2) PROOF_OUTPUT=$(MUTANT_OUT)/$(1)/model.il \
	    yosys -q -l $(MUTANT_OUT)/$(1)/prepare.log -c $(MUTANT_DIR)/top_prepare.tcl
	cp $(addprefix $(MUTANT_DIR)/,$(3)) $(MUTANT_OUT)/$(1)/
endef

mutant-proof-top-conditions:
	@echo "=== top: back-to-back probes carry one stage enable, release results meet a release probe"
	$(call top_prepare,top_conditions,$(TOP_MODEL),top_conditions.sby top_conditions_proof.sv)
	$(call mutant_pass,top_conditions,top_conditions.sby,prove)
	@echo "=== collector: stage counts and latencies are read only for valid results of releases"
	$(call top_prepare,top_collector,$(TOP_COLLECTOR),top_collector.sby)
	$(call mutant_pass,top_collector,top_collector.sby,prove)

# HIGH EPOCH BIT WRITE
# The mutant also writes the bit for events that update no entry. Those carry the bit already
# stored for their slot, as k-induction from reset proves on the original, so the write changes
# nothing.
FLOW_CHECKED := PROOF_TOP=flow_state_checked PROOF_SINGLE=1 \
    PROOF_SOURCES="rtl/latency_monitor_pkg.sv rtl/sram_2p_128x64.sv rtl/flow_state.sv $(MUTANT_DIR)/flow_state_checked.sv"

mutant-proof-lap-write:
	@echo "=== flow state: 's3_request || s3_release' stuck at 1 in the high epoch bit write"
	$(call mutant_prepare,lap_invariant,$(FLOW_CHECKED),flow_state_lap_invariant.sby flow_state_lap_invariant.sv)
	$(call mutant_pass,lap_invariant,flow_state_lap_invariant.sby,prove)

# SELF-TEST
mutant-proofs-selftest:
	@echo "=== counter with its increment stuck at 0 must differ"
	$(call mutant_prepare,selftest_counter,$(COUNTER_ENABLE) MUTANT_MODE=const0 \
	    MUTANT_SRC=rtl/event_counter.sv:26.16-26.38 MUTANT_PORT=B,event_counter.sby event_counter_proof.sv)
	$(call mutant_fail,selftest_counter,event_counter.sby)
	@echo "=== table stage with the result mask select inverted must differ"
	$(call mutant_prepare,selftest_stage,$(STAGE_CUT) MUTANT_MODE=inv \
	    MUTANT_SRC=rtl/table_stage.sv:516.24-516.79 MUTANT_PORT=S,table_stage_step.sby)
	$(call mutant_fail,selftest_stage,table_stage_step.sby)
	@echo "=== ahead check with the enable dropped between back-to-back probes must differ"
	$(call mutant_prepare,selftest_enable,$(subst ahead_release,selftest_enable,$(STAGE_OBSERVED)) MUTANT_MODE=const1 \
	    MUTANT_SRC=rtl/stage_bucket_check.sv:41.21-41.68 MUTANT_DRIVES=u_ahead_check.releases MUTANT_PORT=A,table_stage_observed.sby table_stage_proof.sv)
	$(call mutant_fail,selftest_enable,table_stage_observed.sby,free_enable)
	@echo "=== ahead step with the release term stuck at 0 must differ"
	$(call ahead_prepare,selftest_ahead_step,$(AHEAD_STEP) MUTANT_MODE=const0 $(AHEAD_MUTATION),table_stage_ahead_step.sby table_stage_ahead_step.sv)
	$(call mutant_fail,selftest_ahead_step,table_stage_ahead_step.sby)
	@echo "=== ahead invariant without the enable condition must fail"
	$(call mutant_prepare,selftest_ahead_invariant,$(STAGE_AHEAD) PROOF_ENABLES=1 PROOF_SINGLE=1,table_stage_ahead_invariant.sby table_stage_ahead_invariant.sv)
	$(call mutant_fail,selftest_ahead_invariant,table_stage_ahead_invariant.sby,free_enable)
	@echo "=== high epoch bit held for every event must break at an epoch advance"
	$(call mutant_prepare,selftest_lap,$(FLOW_CHECKED),flow_state_lap_invariant.sby flow_state_lap_invariant.sv)
	$(call mutant_fail,selftest_lap,flow_state_lap_invariant.sby,every_event)
	@echo "=== top with the stage enable register written every cycle must break the enable condition"
	$(call top_prepare,selftest_top_enable,$(TOP_MODEL) MUTANT_MODE=const1 \
	    MUTANT_SRC=rtl/config_registers.sv:60.40-60.98 MUTANT_PORT=Y,top_conditions.sby top_conditions_proof.sv)
	$(call mutant_fail,selftest_top_enable,top_conditions.sby,bmc)
	@echo "=== top with the release context select inverted must break the release timing"
	$(call top_prepare,selftest_top_release,$(TOP_MODEL) MUTANT_MODE=inv \
	    MUTANT_SRC=rtl/probe_issue.sv:99.49-99.96 MUTANT_PORT=S,top_conditions.sby top_conditions_proof.sv)
	$(call mutant_fail,selftest_top_release,top_conditions.sby,bmc)
	@echo "=== collectors that decode every probe as a release must differ"
	$(call top_prepare,selftest_collector,$(TOP_COLLECTOR) MUTANT_MODE=const1 MUTANT_COPIES=2 \
	    MUTANT_SRC=rtl/collector.sv:117.23-117.68 MUTANT_PORT=Y,top_collector.sby)
	$(call mutant_fail,selftest_collector,top_collector.sby,bmc)
