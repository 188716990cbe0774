# Testbench from random register values

# make check-random-start runs a few bench runs with every register and memory word of the design started from
# random values. make check-random-start-refused runs the same on a copy of the RTL from tests/cases whose
# assertions judge the cycles before the first reset, and passes only if the check refuses it. make -j 4
# assertions-refused runs the bench on copies of the RTL that each break the rule behind one assertion.

ifndef SIM_COMMAND
include tools/tools.mk
endif

RANDOM_START_DIR ?= build/checks/random_start
RANDOM_START_DESIGN ?= design.json
RANDOM_START_JOBS ?= $(FLOW_THREADS)
RANDOM_START_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RANDOM_START_DESIGN)"))["files"]))')
RANDOM_START_MODELS := sim/fakeram_256x128.sv sim/fakeram7_256x32.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# two short runs, one of them with resets in mid-traffic, each from three starts
RANDOM_START_RUNS ?= +test=reset_core +test=ordering
RANDOM_START_SEEDS ?= 1 2 3

RANDOM_START_SIM = $(if $(SIM_RANDOM_RUN),$(SIM_RANDOM_RUN),$(error tools/tools.mk defines no SIM_RANDOM_RUN))

random_start = python3 scripts/random_start.py --simulator "$(RANDOM_START_SIM)" --design $(RANDOM_START_DESIGN) \
	--folder $(1) $(addprefix --run ,$(RANDOM_START_RUNS)) $(addprefix --start ,$(RANDOM_START_SEEDS)) \
	--jobs $(RANDOM_START_JOBS) $(2) $(RANDOM_START_MODELS)

.PHONY: check-random-start check-random-start-refused

check-random-start: scripts/random_start.py
	@$(call random_start,$(RANDOM_START_DIR),$(RANDOM_START_RTL))

# Exit 1, the failing verdict, is the refusal expected here; a pass or a run that cannot be judged fails.
check-random-start-refused: scripts/random_start.py tests/cases/random_start_unguarded.py
	@mkdir -p $(RANDOM_START_DIR)/refused
	@python3 tests/cases/random_start_unguarded.py $(RANDOM_START_DIR)/refused/rtl $(RANDOM_START_RTL) \
		> $(RANDOM_START_DIR)/refused.f
	@status=0; $(call random_start,$(RANDOM_START_DIR)/refused,$$(cat $(RANDOM_START_DIR)/refused.f)) || status=$$?; \
		if [ $$status -ne 1 ]; then echo "random_start: ended with $$status on the unguarded copy, not with its failing verdict"; \
		exit 1; fi; echo "random_start: refused the unguarded copy as it should"

# Each case from tests/cases breaks one rule that an RTL assertion checks. The bench run from a random start
# must fail on the copy (exit 1) with that assertion among those that fire; make -j runs the cases side by side.
ASSERTION_CASES = $(shell python3 tests/cases/assertion_breaks.py --list)
ASSERTION_DIR := $(RANDOM_START_DIR)/assertions

.PHONY: assertions-refused

assertions-refused: $(foreach case,$(ASSERTION_CASES),$(ASSERTION_DIR)/$(firstword $(subst :, ,$(case))).refused)

$(ASSERTION_DIR)/%.refused: scripts/random_start.py tests/cases/assertion_breaks.py FORCE
	@mkdir -p $(@D)/$*
	@python3 tests/cases/assertion_breaks.py $* $(@D)/$*/rtl $(RANDOM_START_RTL) > $(@D)/$*.f
	@status=0; python3 scripts/random_start.py --simulator "$(RANDOM_START_SIM)" --design $(RANDOM_START_DESIGN) \
		--folder $(@D)/$* --run $(word 2,$(subst :, ,$(filter $*:%,$(ASSERTION_CASES)))) --start 1 $$(cat $(@D)/$*.f) \
		$(RANDOM_START_MODELS) > $(@D)/$*.log 2>&1 || status=$$?; \
		if [ $$status -eq 1 ] && grep -q -F "$$(cat $(@D)/$*/rtl/expected.txt)" $(@D)/$*.log; then \
		echo "$*: refused, its assertion fired"; else tail -3 $(@D)/$*.log; \
		echo "$*: ended with $$status without its assertion firing"; exit 1; fi
