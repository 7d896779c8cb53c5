# RELEASE 1.3 SOURCES
# The frozen RTL stays as committed. The change lives in eco/*.patch, applied to a copy under
# PATCHED_SOURCES, whose stamp is named by a hash of the content of every input.
PATCHED_ROOT := $(BUILD)/eco
PATCHED_SOURCES := $(PATCHED_ROOT)/src
PATCHED_DESIGN := $(PATCHED_ROOT)/latency_monitor.json
CHANGE_PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_COPIED := rtl macros model tb designs tests/fourstate
PATCHED_INPUTS := $(CHANGE_PATCHES) $(sort $(wildcard rtl/*.sv macros/* model/* tb/*.sv tb/cell_models/* \
  designs/latency_monitor.json tests/fourstate/*)) flow/eco_design.py
PATCHED_HASH = $(call top_hash,$(PATCHED_INPUTS),$(PATCHED_INPUTS))
PATCHED_STAMP = $(PATCHED_ROOT)/stamps/sources.$(PATCHED_HASH)

.PHONY: eco-sources
eco-sources: $(PATCHED_STAMP)

$(PATCHED_STAMP):
	$(call top_need,$(PATCHED_INPUTS))
	rm -rf $(PATCHED_SOURCES) $(PATCHED_ROOT)/stamps $(PATCHED_DESIGN)
	mkdir -p $(PATCHED_SOURCES) $(PATCHED_ROOT)/stamps
	cp -r --parents $(PATCHED_COPIED) $(PATCHED_SOURCES)/
	for patch in $(CHANGE_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -F0 --no-backup-if-mismatch -d $(PATCHED_SOURCES) <$$patch; done
	python3 flow/eco_design.py $(PATCHED_SOURCES) . $(PATCHED_DESIGN)
	touch $@

# CI ON THE PATCHED COPY
.PHONY: ci-bench-eco fourstate-eco fourstate-eco-selftest

ci-bench-eco: eco-sources
	signoff run signoff/latency_monitor_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci-eco

# The copy's four-state bench also reads STATUS after reset.
fourstate-eco: eco-sources
	$(PATCHED_SOURCES)/tests/fourstate/run.sh $(BUILD)/fourstate-eco

# The check must fail on the patched copy with shut configuration gates during reset, and with a
# STATUS flop that reset does not clear.
PATCHED_FAULTS := tests/faults/gate_without_reset.patch:'FOURSTATE FAIL cycle' \
  tests/faults/status_without_reset.patch:'FOURSTATE FAIL: 0 STATUS replies'

fourstate-eco-selftest: eco-sources
	for entry in $(PATCHED_FAULTS); do \
	  fault=$${entry%%:*}; says=$${entry#*:}; name=$$(basename $$fault .patch); \
	  copy=$(BUILD)/fourstate-eco-fault/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r $(PATCHED_SOURCES)/rtl $(PATCHED_SOURCES)/macros $(PATCHED_SOURCES)/designs $$copy/; \
	  patch -s -p1 --no-backup-if-mismatch -d $$copy <$$fault; \
	  if $(PATCHED_SOURCES)/tests/fourstate/run.sh $$copy/out $$(cd $$copy && pwd) >$$copy/run.log 2>&1; then \
	    echo "fourstate passed the patched copy with $$name"; exit 1; fi; \
	  if grep -q 'FOURSTATE FAIL: \(elaboration\|compile\)' $$copy/run.log; then \
	    echo "fourstate could not run the patched copy with $$name"; exit 1; fi; \
	  grep -m 3 "$$says" $$copy/run.log; \
	  echo "fourstate failed on the patched copy with $$name, as it must"; \
	done

# MUTANT PROOFS ON THE PATCHED COPY
# The positions that mutants.mk names move with the patch; positions.py finds each in the copy
# and stops where its text differs.
PATCHED_MUTANT_OUT := $(abspath $(BUILD))/mutant_proofs_eco
PATCHED_POSITIONS := $(PATCHED_MUTANT_OUT)/positions.mk
PATCHED_MUTANT_MAKE = $(MAKE) --no-print-directory MUTANT_ROOT=$(abspath $(PATCHED_SOURCES)) MUTANT_OUT=$(PATCHED_MUTANT_OUT) \
  MUTANT_POSITIONS=$(PATCHED_POSITIONS)
.PHONY: eco-mutant-positions mutant-proofs-eco mutant-proofs-eco-selftest

eco-mutant-positions: eco-sources
	mkdir -p $(PATCHED_MUTANT_OUT)
	python3 tests/mutants/positions.py tests/mutants/mutants.mk . $(PATCHED_SOURCES) >$(PATCHED_POSITIONS).new
	mv $(PATCHED_POSITIONS).new $(PATCHED_POSITIONS)

mutant-proofs-eco: eco-mutant-positions
	$(PATCHED_MUTANT_MAKE) mutant-proofs

# The position search must also refuse a copy where a named expression was changed.
mutant-proofs-eco-selftest: eco-mutant-positions
	rm -rf $(PATCHED_MUTANT_OUT)/changed
	mkdir -p $(PATCHED_MUTANT_OUT)/changed
	cp -r $(PATCHED_SOURCES)/rtl $(PATCHED_MUTANT_OUT)/changed/
	sed -i 's/probe_config_write & (probe_config_address == REG_CONTROL)/probe_config_write \& (probe_config_address == REG_SAMPLE)/' \
	    $(PATCHED_MUTANT_OUT)/changed/rtl/config_registers.sv
	if python3 tests/mutants/positions.py tests/mutants/mutants.mk . $(PATCHED_MUTANT_OUT)/changed \
	    >/dev/null 2>$(PATCHED_MUTANT_OUT)/changed/positions.log; then \
	  echo "positions.py passed a copy with a changed expression"; exit 1; fi
	grep 'MUTANT POSITION FAIL: rtl/config_registers.sv:56' $(PATCHED_MUTANT_OUT)/changed/positions.log
	$(PATCHED_MUTANT_MAKE) mutant-proofs-selftest

own-mutant-proofs-eco: mutant-proofs-eco
own-mutant-proofs-eco-selftest: mutant-proofs-eco-selftest
