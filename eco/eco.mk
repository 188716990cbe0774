# Release 1.1: a functional ECO on the routed database of release 1.0

# make eco-source copies the released sources to ECO_SRC and applies the ECO's patches there, so that the
# released RTL, bench and flow stay as they are and make still rebuilds release 1.0.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES ?= $(wildcard eco/arbitration.patch eco/bench.patch)

.PHONY: eco-source eco-seeds

eco-source: $(ECO_DESIGN)

# The copy is rewritten file by file where its content changes, and the description only when it changes.
$(ECO_DESIGN): FORCE
	@python3 eco/source.py --out $(ECO_SRC) --design $@ $(ECO_PATCHES)

# every randomized bench run with every seed, on the patched copy, with the two runs that release 1.1 adds
eco-seeds: eco-source
	$(MAKE) seeds SEEDS_DESIGN=$(ECO_DESIGN) SEEDS_DIR=$(ECO_DIR)/seeds SEEDS_TESTS="$(SEEDS_TESTS) flush_writes miss_reads"

# Layout of release 1.1. The change touches the fan-in of about 1,000 registers of the arbiter's queue and the
# front end, so a patch into the routed database of release 1.0 exceeds the size of an ECO (run 18). The released
# flow therefore places and routes the patched netlist again inside the frozen outline, where its settings hold the
# die, the core, every pin and every macro.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PNR := $(ECO_FLOW_DIR)/pnr
ECO_FLOW_VARS = FLOW_DESIGN=$(ECO_DESIGN) FLOW_BUILD_DIR=$(ECO_FLOW_DIR)
ECO_HANDOFF_RUN ?= 19_eco1_signoff_record

.PHONY: eco-flow eco-checks eco-checks-refused eco-views eco-views-commit eco-handoff eco-equiv eco-pin-order eco-pin-order-refused

eco-flow: eco-source
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) flow-handoff

# the own checks and views on the layout of release 1.1
eco-checks: eco-flow
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) CHECK_DIR=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_DESIGN) checks

eco-checks-refused: eco-flow
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) CHECK_DIR=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_DESIGN) checks-refused

ECO_VIEWS_VARS = $(ECO_FLOW_VARS) VIEWS_DIR=$(ECO_DIR)/views HANDOFF_DIR=$(ECO_DIR)/handoff CHECK_DIR=$(ECO_DIR)/checks \
	HANDOFF_RUN=$(ECO_HANDOFF_RUN)

# the rule report and pin order, which the sign-off reads
eco-views: eco-flow
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views-rules pin-order
	@$(MAKE) --no-print-directory eco-pin-order

eco-handoff: eco-flow
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) handoff
	@$(MAKE) --no-print-directory eco-pin-order

eco-equiv: eco-flow
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NETLIST=$(ECO_PNR)/6_final.v equiv

# The pin order of release 1.1 must equal the committed one of release 1.0, line for line below the header.
pin_order_same = python3 eco/same_pin_order.py --committed $(1) --built $(2)

eco-pin-order: $(ECO_DIR)/views/pin_order.csv
	@$(call pin_order_same,views/pin_order.csv,$<)

# The comparison must refuse a pin order with two pins swapped.
eco-pin-order-refused: $(ECO_DIR)/views/pin_order.csv eco/same_pin_order.py
	@python3 eco/same_pin_order.py --swap-copy $< $(ECO_DIR)/views/pin_order_swapped.csv
	@status=0; $(call pin_order_same,views/pin_order.csv,$(ECO_DIR)/views/pin_order_swapped.csv) > $(ECO_DIR)/views/pin_order_swapped.log 2>&1 \
		|| status=$$?; if [ $$status -eq 1 ]; then echo "pin order comparison: refused a swapped pin order as it should be"; \
	else cat $(ECO_DIR)/views/pin_order_swapped.log; echo "pin order comparison: ended with $$status on a swapped pin order"; exit 1; fi

# Copy the built rule report of release 1.1 over its committed copy, after a change that moves it.
eco-views-commit: $(ECO_DIR)/views/rules.rpt
	cp $< views/rules_eco1.rpt
