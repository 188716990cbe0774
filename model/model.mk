# Protocol models

MODEL_BUILD := build/model
MODEL_NAMES := relocation pipeline pipeline_eco1
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC ?= cc
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_FIRST_DESIGN := $(MODEL_BUILD)/pipeline_eco1_first_design

.PHONY: model model-first-design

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

# Check that the pipeline model of release 1.1 stops on its first design
# The verifier must exit with status 1 and report the liveness property as
# violated, with no other error. A time-out, a crash, a pass or a safety
# error fails the target.
model-first-design: $(MODEL_FIRST_DESIGN)
	@echo "model: checking the pipeline without the lift for a blocked log queue"
	@log=$(MODEL_FIRST_DESIGN).log; \
	timeout $(MODEL_SECONDS) $(MODEL_FIRST_DESIGN) > $$log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired" $$log | sed "s/^[[:space:]]*/model: first design: /"; \
	if [ $$status -eq 1 ] && grep -q 'liveness property "pipeline drains" violated' $$log && \
	   grep -q "^[[:space:]]*1 error(s) found" $$log; then \
	  echo "model: first design stops, as expected (log $$log)"; \
	else \
	  tail -n 40 $$log; \
	  echo "model: first design FAILED to show the stop (exit $$status, log $$log)"; \
	  exit 1; \
	fi

# Generate and compile a verifier
# The liveness property of each model is its deadlock check. The verifier's
# own detection stays off, because the pipeline's clock rule is always enabled.
$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/%.m model/model.mk
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# Copy the pipeline model of release 1.1 with the lift removed
$(MODEL_FIRST_DESIGN).m: model/pipeline_eco1.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  LOG_BLOCK_LIFT : 1;$$/  LOG_BLOCK_LIFT : 0;/' $< > $@
	@grep -q "^  LOG_BLOCK_LIFT : 0;$$" $@ || { echo "model: LOG_BLOCK_LIFT not found in $<"; rm -f $@; exit 1; }

$(MODEL_FIRST_DESIGN): $(MODEL_FIRST_DESIGN).m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread
