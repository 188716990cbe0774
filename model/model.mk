# Protocol models

MODEL_BUILD := build/model
MODEL_NAMES := relocation pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC ?= cc
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

.PHONY: model

# Run every verifier, stop at the first that fails
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $$log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    tail -n 80 $$log; \
	    echo "model: $$name FAILED (exit $$status, log $$log)"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

# Generate and compile a verifier
# The liveness property of each model is its deadlock check. The verifier's
# own detection stays off, because the pipeline's clock rule is always enabled.
$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/%.m model/model.mk
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread
