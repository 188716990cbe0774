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
# model writer follows, and the writer's Liberty with each arc where the full flat timing is worse raised to it. The
# correction refuses a Liberty that differs from the flat timing without those arcs, which would be a fault of another
# kind. The rules take the views folder and the layout folder, and serve the later releases too.
ABSTRACT_AGREEMENT_PS := 0.05
correct_abstract = python3 eco/correct_abstract.py --liberty $(1) --flat $(3)/port_timing_$(2).txt \
	--flat-without $(3)/flat_no_output_arcs_$(2).txt --agreement $(ABSTRACT_AGREEMENT_PS) \
	--tolerance $(ABSTRACT_TOLERANCE_PS)

define abstract_correction
$(1)/flat_no_output_arcs_%.txt: $(2)/6_final.def $(2)/6_final_%.spef constraints/func.sdc scripts/port_timing.tcl
	@mkdir -p $(1)
	@echo "flat port timing at $$* without arcs between output pins, log in $(1)/flat_no_output_arcs_$$*.log"
	@PORT_TIMING_NO_OUTPUT_ARCS=1 PORT_TIMING_CORNER=$$* PORT_TIMING_LIBS="$$(call check_libs,$$*)" \
		PORT_TIMING_LEFS="$$(CHECK_LEFS)" PORT_TIMING_DEF=$$< PORT_TIMING_SPEF=$(2)/6_final_$$*.spef \
		PORT_TIMING_SDC=constraints/func.sdc PORT_TIMING_OUT=$$@.new $$(LAYOUT_COMMAND) scripts/port_timing.tcl \
		> $(1)/flat_no_output_arcs_$$*.log 2>&1 \
		|| (grep -E "port_timing|ERROR|Error" $(1)/flat_no_output_arcs_$$*.log | tail -20; exit 1)
	@mv $$@.new $$@

$(1)/corrected_%.lib: $(2)/6_final_%.lib $(1)/port_timing_%.txt $(1)/flat_no_output_arcs_%.txt \
		eco/correct_abstract.py scripts/compare_abstract.py
	@$$(call correct_abstract,$$<,$$*,$(1)) --out $$@.new > $(1)/corrected_$$*.log 2>&1 \
		|| (cat $(1)/corrected_$$*.log; exit 1)
	@mv $$@.new $$@
	@grep -E "^correct_abstract: (corrected|[0-9]+ corrections)" $(1)/corrected_$$*.log
endef
$(eval $(call abstract_correction,$(ECO_VIEWS),$(ECO_PNR)))

# The correction must refuse the slow corner's Liberty with the setup of west_req_units[0] raised by 10 ps.
eco-abstract-refused: eco-flow
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) $(ECO_VIEWS)/port_timing_SS.txt $(ECO_VIEWS)/flat_no_output_arcs_SS.txt
	@python3 tests/cases/raised_setup.py --liberty $(ECO_PNR)/6_final_SS.lib --port "west_req_units[0]" --raise 10 \
		--out $(ECO_VIEWS)/raised_setup_SS.lib
	@rm -f $(ECO_VIEWS)/raised_setup_corrected_SS.lib
	@status=0; $(call correct_abstract,$(ECO_VIEWS)/raised_setup_SS.lib,SS,$(ECO_VIEWS)) --out $(ECO_VIEWS)/raised_setup_corrected_SS.lib \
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

# Functional patch of the routed database of release 1.0, beside the layout above: the changed endpoints' cones of
# the patched netlist are copied into the release's final database, placed, routed and repaired with every start
# cell held. It shares the layout's synthesis of the patched copy.
ECO_NETLIST := $(ECO_FLOW_DIR)/syn/$(FLOW_TOP).v
ECO_PATCH_PNR := $(ECO_DIR)/pnr

# The patch starts from the release's final database and netlist.
ECO_START := $(PNR_DIR)/6_final

# Names of the patch's cells and nets begin with this prefix.
ECO_PREFIX ?= eco1_

ifneq ($(SYN_DIR),$(ECO_FLOW_DIR)/syn)

.PHONY: eco-patch eco-patch-place eco-patch-groute eco-patch-repair eco-patch-route eco-patch-fill eco-patch-final \
	eco-patch-views eco-patch-gds eco-patch-equiv

eco-patch: $(ECO_PATCH_PNR)/1_patch.odb
eco-patch-place: $(ECO_PATCH_PNR)/2_place.odb
eco-patch-groute: $(ECO_PATCH_PNR)/3_groute.odb
eco-patch-repair: $(ECO_PATCH_PNR)/4_repair.odb
eco-patch-route: $(ECO_PATCH_PNR)/5_route.odb
eco-patch-fill: $(ECO_PATCH_PNR)/6_final.odb
eco-patch-views: $(foreach corner,SS TT FF,$(ECO_PATCH_PNR)/6_final_$(corner).lib)
eco-patch-gds: $(ECO_PATCH_PNR)/6_final.gds
eco-patch-final: eco-patch-views eco-patch-gds
eco-patch-equiv: $(ECO_DIR)/patch_equiv/final.v

$(ECO_PATCH_PNR):
	mkdir -p $@

# Synthesis of the patched copy, by the layout's flow with the released script and settings.
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) flow-synth

# Slow corner Liberty of every flavor, for the cells' functions.
ECO_LIBERTY = $(call check_libs,SS)

# An ECO stage: name, script, the stage before it, other inputs. It reruns only when the stamp of its inputs changes.
ECO_ENV = FLOW_BUILD=$(ECO_PATCH_PNR) FLOW_NETLIST=$(ECO_NETLIST) ECO_START=$(ECO_START) ECO_PREFIX=$(ECO_PREFIX) \
	ECO_PATCH_LIST=$(ECO_PATCH_PNR)/patch.txt ECO_START_CHAINS=$(PNR_DIR)/scan_chains.txt
ECO_COMMON := flow/settings.tcl flow/common.tcl eco/common.tcl tools/tools.mk
define eco_stage
$(ECO_PATCH_PNR)/$(1).stamp: $(2) $(3) $(4) $(ECO_COMMON) FORCE | $(ECO_PATCH_PNR)
	@$$(FLOW_STAMP) $$@ $(2) $(3) $(4) $(ECO_COMMON)
$(ECO_PATCH_PNR)/$(1).odb: $(ECO_PATCH_PNR)/$(1).stamp
	@echo "ECO stage $(1), log in $(ECO_PATCH_PNR)/$(1).log"
	@start=$$$$(date +%s); $$(ECO_ENV) $(5) $$(LAYOUT_COMMAND) -log $(ECO_PATCH_PNR)/$(1).log $(2) > /dev/null 2>&1 \
		|| { grep -E "FLOW-ERROR|ERROR|Error" $(ECO_PATCH_PNR)/$(1).log | tail -20; exit 1; }; \
		echo "$(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_PATCH_PNR)/$(1).time
	@grep -E "^(patch|repair|global route|detailed route|ECO totals|[0-9]+ (cells|new|nets|touched|registers|start|release|fillers))|: .*setup .* hold|^final layout" $(ECO_PATCH_PNR)/$(1).log || true
endef

# The patch: a list of the changed endpoints' cones of the patched netlist, against the release's netlist and
# the netlist of the routed database, applied to that database. The patched database's netlist must then equal
# the patched synthesis register by register. The list's comparisons rest on random patterns and on a solver's
# proofs within a time limit, so each endpoint that this proof finds different is patched anew, and a second time
# with its whole cone copied, up to four rounds.
ECO_PATCH_ROUNDS ?= 4
$(ECO_PATCH_PNR)/1_patch.stamp: $(ECO_NETLIST) $(ECO_START).odb $(ECO_START).v FORCE | $(ECO_PATCH_PNR)
	@$(FLOW_STAMP) $@ eco/cones.py eco/patch.tcl $(FLOW_NETLIST) $(ECO_NETLIST) $(ECO_START).odb $(ECO_START).v \
		$(ECO_COMMON) tools/equiv.mk tools/equiv/pair.py
$(ECO_PATCH_PNR)/1_patch.odb: $(ECO_PATCH_PNR)/1_patch.stamp $(ECO_NETLIST)
	@echo "ECO stage 1_patch, logs in $(ECO_PATCH_PNR)/patch.log, $(ECO_PATCH_PNR)/1_patch.log and $(ECO_PATCH_PNR)/check"
	@start=$$(date +%s); rm -f $(ECO_PATCH_PNR)/changed.txt; touch $(ECO_PATCH_PNR)/changed.txt; \
	for round in $$(seq 1 $(ECO_PATCH_ROUNDS)); do \
		python3 eco/cones.py --old $(FLOW_NETLIST) --new $(ECO_NETLIST) --layout $(ECO_START).v \
			$(addprefix --lef ,$(FLOW_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) --prefix $(ECO_PREFIX) \
			--changed $(ECO_PATCH_PNR)/changed.txt --out $(ECO_PATCH_PNR)/patch.txt > $(ECO_PATCH_PNR)/patch.log 2>&1 \
			|| (cat $(ECO_PATCH_PNR)/patch.log; exit 1) || exit 1; \
		sed "s/^/round $$round: /" $(ECO_PATCH_PNR)/patch.log; \
		$(ECO_ENV) $(LAYOUT_COMMAND) -log $(ECO_PATCH_PNR)/1_patch.log eco/patch.tcl > /dev/null 2>&1 \
			|| (grep -E "FLOW-ERROR|ERROR|Error" $(ECO_PATCH_PNR)/1_patch.log | tail -20; exit 1) || exit 1; \
		grep -E "^patch:" $(ECO_PATCH_PNR)/1_patch.log | sed "s/^/round $$round: /"; \
		status=0; $(EQUIV_PAIR) --golden $(ECO_NETLIST) --candidate $(ECO_PATCH_PNR)/1_patch.v --work $(ECO_PATCH_PNR)/check \
			--points $(ECO_PATCH_PNR)/check_points.txt || status=$$?; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 1 ] || [ $$round -eq $(ECO_PATCH_ROUNDS) ]; then \
			echo "the patched database differs from the patched synthesis after round $$round"; exit 1; fi; \
		cat $(ECO_PATCH_PNR)/check_points.txt >> $(ECO_PATCH_PNR)/changed.txt; \
	done; \
	echo "1_patch took $$(( $$(date +%s) - start )) s" | tee $(ECO_PATCH_PNR)/1_patch.time
$(eval $(call eco_stage,2_place,eco/place.tcl,$(ECO_PATCH_PNR)/1_patch.odb,$(PNR_DIR)/scan_chains.txt flow/rules.tcl,))
$(eval $(call eco_stage,3_groute,eco/groute.tcl,$(ECO_PATCH_PNR)/2_place.odb,$(BACK_INPUTS) $(BACK_HOOKS),))
$(eval $(call eco_stage,4_repair,eco/repair.tcl,$(ECO_PATCH_PNR)/3_groute.odb,$(BACK_INPUTS) $(BACK_HOOKS) $(wildcard tools/eco/*.tcl),))
$(eval $(call eco_stage,5_route,eco/route.tcl,$(ECO_PATCH_PNR)/4_repair.odb,$(BACK_INPUTS) $(BACK_HOOKS),))
$(eval $(call eco_stage,6_final,flow/final.tcl,$(ECO_PATCH_PNR)/5_route.odb,$(BACK_INPUTS),FINAL_STEP=layout FINAL_FROM=5_route))

$(ECO_PATCH_PNR)/1_patch.v: $(ECO_PATCH_PNR)/1_patch.odb
	@test -f $@ || (echo "$@ is missing; remove $(ECO_PATCH_PNR)/1_patch.stamp to patch again"; exit 1)

$(ECO_PATCH_PNR)/6_final.def $(ECO_PATCH_PNR)/6_final.v $(ECO_PATCH_PNR)/6_final.sdc $(ECO_PATCH_PNR)/6_final_shift.sdc $(ECO_PATCH_PNR)/6_final.lef: $(ECO_PATCH_PNR)/6_final.odb
	@test -f $@ || (echo "$@ is missing; remove $(ECO_PATCH_PNR)/6_final.stamp to finish again"; exit 1)
$(ECO_PATCH_PNR)/scan_chains.txt: $(ECO_PATCH_PNR)/2_place.odb
	@test -f $@ || (echo "$@ is missing; remove $(ECO_PATCH_PNR)/2_place.stamp to place again"; exit 1)

# Each corner's parasitics and timing view, one session a corner, as in the flow.
$(ECO_PATCH_PNR)/6_final_%.lib $(ECO_PATCH_PNR)/6_final_%.spef: $(ECO_PATCH_PNR)/6_final.odb flow/final.tcl
	@$(ECO_ENV) FINAL_STEP=view FINAL_CORNER=$* $(LAYOUT_COMMAND) -log $(ECO_PATCH_PNR)/6_view_$*.log flow/final.tcl > /dev/null 2>&1 \
		|| (grep -E "FLOW-ERROR|ERROR|Error" $(ECO_PATCH_PNR)/6_view_$*.log | tail -20; exit 1)
	@grep -E "^view " $(ECO_PATCH_PNR)/6_view_$*.log

$(ECO_PATCH_PNR)/6_final.gds: $(ECO_PATCH_PNR)/6_final.def flow/gds.py
	@$(PYTHON_EXE) flow/gds.py --def $< --tech $(FLOW_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
		$(addprefix --gds ,$(FLOW_CELL_GDS)) --out $@ > $(ECO_PATCH_PNR)/gds.log 2>&1 || (tail -20 $(ECO_PATCH_PNR)/gds.log; exit 1)
	@tail -1 $(ECO_PATCH_PNR)/gds.log

# Equivalence of the patch's final netlist and the patched RTL, by the flow's own rule in a second make with the
# copy's description, after a register-by-register proof against the patched synthesis.
$(ECO_DIR)/patch_equiv/final.v: $(ECO_PATCH_PNR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
eco-patch-equiv:
	@echo "final netlist against the patched synthesis, register by register, log in $(ECO_DIR)/patch_equiv/pair"
	@$(EQUIV_PAIR) --golden $(ECO_NETLIST) --candidate $(ECO_DIR)/patch_equiv/final.v --work $(ECO_DIR)/patch_equiv/pair \
		--points $(ECO_DIR)/patch_equiv/pair_points.txt || (echo "the final netlist differs from the patched synthesis"; exit 1)
	@$(MAKE) --no-print-directory $(ECO_FLOW_VARS) EQUIV_DIR=$(ECO_DIR)/patch_equiv EQUIV_NETLIST=$(ECO_DIR)/patch_equiv/final.v equiv

endif
