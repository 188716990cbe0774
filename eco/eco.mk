# Release 1.1: the patched sources, their layout inside the frozen outline, its checks and views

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

.PHONY: eco-flow eco-checks eco-checks-refused eco-views eco-views-commit eco-handoff eco-equiv eco-pin-order \
	eco-pin-order-refused eco-abstract eco-abstract-refused

eco-flow: eco-source
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) flow-handoff

# the own checks and views on the layout of release 1.1
eco-checks: eco-flow
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) CHECK_DIR=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_DESIGN) checks

eco-checks-refused: eco-flow
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) CHECK_DIR=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_DESIGN) checks-refused

# The views of release 1.1 are checked and handed off with the corrected Liberty of each corner.
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEWS_VARS = $(ECO_FLOW_VARS) VIEWS_DIR=$(ECO_VIEWS) CHECK_DIR=$(ECO_DIR)/checks HANDOFF_DIR=$(ECO_DIR)/handoff \
	HANDOFF_RUN=$(ECO_HANDOFF_RUN) HANDOFF_LIBERTY=$(ECO_VIEWS)/corrected_%.lib

# the rule report and pin order, which the sign-off reads
eco-views: eco-flow
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views-rules pin-order
	@$(MAKE) --no-print-directory eco-pin-order

eco-handoff: eco-flow
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) handoff
	@$(MAKE) --no-print-directory eco-pin-order

# the corrected abstract of each corner against the full flat timing
eco-abstract: eco-flow
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views-abstract

# Flat timing at the ports with every arc between two output pins of a cell disabled, which is what the timing
# model writer follows.
$(ECO_VIEWS)/flat_no_output_arcs_%.txt: $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final_%.spef constraints/func.sdc scripts/port_timing.tcl
	@mkdir -p $(ECO_VIEWS)
	@echo "flat port timing at $* without arcs between output pins, log in $(ECO_VIEWS)/flat_no_output_arcs_$*.log"
	@PORT_TIMING_NO_OUTPUT_ARCS=1 PORT_TIMING_CORNER=$* PORT_TIMING_LIBS="$(call check_libs,$*)" \
		PORT_TIMING_LEFS="$(CHECK_LEFS)" PORT_TIMING_DEF=$< PORT_TIMING_SPEF=$(ECO_PNR)/6_final_$*.spef \
		PORT_TIMING_SDC=constraints/func.sdc PORT_TIMING_OUT=$@.new $(LAYOUT_COMMAND) scripts/port_timing.tcl \
		> $(ECO_VIEWS)/flat_no_output_arcs_$*.log 2>&1 \
		|| (grep -E "port_timing|ERROR|Error" $(ECO_VIEWS)/flat_no_output_arcs_$*.log | tail -20; exit 1)
	@mv $@.new $@

# The writer's Liberty, with each arc where the full flat timing is worse raised to it. The correction refuses a
# Liberty that differs from the flat timing without those arcs, which would be a fault of another kind.
ABSTRACT_AGREEMENT_PS := 0.05
correct_abstract = python3 eco/correct_abstract.py --liberty $(1) --flat $(ECO_VIEWS)/port_timing_$(2).txt \
	--flat-without $(ECO_VIEWS)/flat_no_output_arcs_$(2).txt --agreement $(ABSTRACT_AGREEMENT_PS) \
	--tolerance $(ABSTRACT_TOLERANCE_PS)

$(ECO_VIEWS)/corrected_%.lib: $(ECO_PNR)/6_final_%.lib $(ECO_VIEWS)/port_timing_%.txt $(ECO_VIEWS)/flat_no_output_arcs_%.txt \
		eco/correct_abstract.py scripts/compare_abstract.py
	@$(call correct_abstract,$<,$*) --out $@.new > $(ECO_VIEWS)/corrected_$*.log 2>&1 \
		|| (cat $(ECO_VIEWS)/corrected_$*.log; exit 1)
	@mv $@.new $@
	@grep -E "^correct_abstract: (corrected|[0-9]+ corrections)" $(ECO_VIEWS)/corrected_$*.log

# The correction must refuse the slow corner's Liberty with the setup of west_req_units[0] raised by 10 ps.
eco-abstract-refused: eco-flow
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) $(ECO_VIEWS)/port_timing_SS.txt $(ECO_VIEWS)/flat_no_output_arcs_SS.txt
	@python3 tests/cases/raised_setup.py --liberty $(ECO_PNR)/6_final_SS.lib --port "west_req_units[0]" --raise 10 \
		--out $(ECO_VIEWS)/raised_setup_SS.lib
	@rm -f $(ECO_VIEWS)/raised_setup_corrected_SS.lib
	@status=0; $(call correct_abstract,$(ECO_VIEWS)/raised_setup_SS.lib,SS) --out $(ECO_VIEWS)/raised_setup_corrected_SS.lib \
		> $(ECO_VIEWS)/raised_setup_SS.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && [ ! -e $(ECO_VIEWS)/raised_setup_corrected_SS.lib ]; then \
		grep "^correct_abstract: FAULT" $(ECO_VIEWS)/raised_setup_SS.log; echo "correct_abstract: refused a raised setup as it should be"; \
	else tail -5 $(ECO_VIEWS)/raised_setup_SS.log; echo "correct_abstract: ended with $$status on a raised setup, not with its failing verdict"; exit 1; fi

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
