# PROTOCOL MODELS
# Included by the top Makefile and run from the repository root.

MODEL_SOURCES := murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := flow_protocol bypass_pipeline flow_state_loop

# Planted bugs: each constant turned on must make its model fail
MODEL_PLANTED := flow_protocol:BUG_ACK_ALLOCATES bypass_pipeline:BUG_NO_P5 \
                 bypass_pipeline:STRICT_RELEASE flow_state_loop:BUG_NO_THIRD

.PHONY: model model-planted

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCES)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log)"; \
	done

model-planted:
	@command -v rumur >/dev/null || { echo "model-planted: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for item in $(MODEL_PLANTED); do \
	  name=$${item%%:*}; flag=$${item##*:}; variant=$(MODEL_BUILD)/$${name}_$$flag; \
	  sed "s/^\(  $$flag: \)false;/\1true;/" $(MODEL_SOURCES)/$$name.m > $$variant.m; \
	  grep -q "^  $$flag: true;" $$variant.m || { echo "model-planted: $$flag not found"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $$variant.c $$variant.m || exit 1; \
	  cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $$variant.log; then \
	    echo "model-planted: $$name with $$flag was not caught (exit $$status)"; exit 1; \
	  fi; \
	  echo "model-planted: $$name with $$flag caught: $$(grep -m1 -o 'Assertion failed.*\|invariant .* failed' $$variant.log)"; \
	done
