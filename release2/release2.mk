# Release 2.0: release 1.3's function laid out anew in a smaller die

# make r2-source writes release 2.0's own copy: release 1.3's patches, then release 2.0's own, if any.
R2_DIR ?= build/r2
R2_SRC := $(R2_DIR)/src
R2_DESIGN := $(R2_DIR)/design.json
R2_PATCHES ?= $(ECO3_PATCHES) $(sort $(wildcard release2/*.patch))

.PHONY: r2-source r2-synth r2-floorplan r2-place r2-groute r2-flow r2-check r2-refused r2-seeds

r2-source: $(R2_DESIGN)

$(R2_DESIGN): FORCE
	@python3 eco/source.py --out $(R2_SRC) --design $@ $(R2_PATCHES)

# The layout runs the flow's stages with release 2.0's settings, macro script and spare stage.
R2_FLOW_DIR := $(R2_DIR)/flow
R2_PNR := $(R2_FLOW_DIR)/pnr
R2_SETTINGS ?= release2/settings.tcl
R2_ROUTE_FIX ?=
R2_FLOW_VARS = FLOW_DESIGN=$(R2_DESIGN) FLOW_BUILD_DIR=$(R2_FLOW_DIR) FLOW_SETTINGS="$(R2_SETTINGS)" \
	FLOW_MACRO_SCRIPT=release2/macros.tcl FLOW_SPARE_SCRIPT=release2/spares.tcl FLOW_UNBLOCK_SCRIPT=release2/spare_unblock.tcl \
	$(if $(R2_ROUTE_FIX),FLOW_ROUTE_FIX_SCRIPT=$(R2_ROUTE_FIX))
R2_FLOW = $(MAKE) --no-print-directory $(R2_FLOW_VARS)

r2-synth: r2-source
	@$(R2_FLOW) flow-synth

r2-floorplan: r2-source
	@$(R2_FLOW) flow-floorplan

r2-place: r2-source
	@$(R2_FLOW) flow-place flow-picture

r2-groute: r2-source
	@$(R2_FLOW) flow-groute

r2-flow: r2-source
	@$(R2_FLOW) flow-handoff

# the floorplan and scan targets on the placed design, and the floorplan's refusals
r2-check: r2-source
	@$(R2_FLOW) flow-check

r2-refused: r2-source
	@$(R2_FLOW) flow-refused
	@$(MAKE) --no-print-directory r2-pins-refused

# every randomized bench run of release 2.0 with every seed
R2_SEEDS_TESTS ?= flush_writes miss_reads
r2-seeds: r2-source
	$(MAKE) seeds SEEDS_DESIGN=$(R2_DESIGN) SEEDS_DIR=$(R2_DIR)/seeds SEEDS_TESTS="$(SEEDS_TESTS) $(R2_SEEDS_TESTS)"

# The pin stage must stop where the west and east pins would stand closer than two tracks: with M4 alone, release
# 1.0's columns do not fit between release 2.0's macro rows.
.PHONY: r2-pins-refused
R2_CASES := $(R2_DIR)/cases
r2-pins-refused: r2-source
	@$(R2_FLOW) $(R2_PNR)/1_3_macros.odb
	@mkdir -p $(R2_CASES)/pins
	@cp $(R2_PNR)/1_3_macros.odb $(R2_CASES)/pins/
	@printf 'set pin_layers_west_east {M4}\n' > $(R2_CASES)/pins/m4_alone.tcl
	@status=0; FLOW_BUILD=$(R2_CASES)/pins FLOW_NETLIST=$(R2_FLOW_DIR)/syn/$(FLOW_TOP).v \
		FLOW_SETTINGS="$(R2_SETTINGS) $(R2_CASES)/pins/m4_alone.tcl" $(LAYOUT_COMMAND) -log $(R2_CASES)/pins/pins.log \
		flow/pins.tcl > /dev/null 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "FLOW-ERROR: west and east pins do not fit" $(R2_CASES)/pins/pins.log; then \
		grep FLOW-ERROR $(R2_CASES)/pins/pins.log; echo "pins: refused one-track spacing as they should"; \
	else tail -5 $(R2_CASES)/pins/pins.log; echo "pins: ended with $$status on M4 alone, not with the spacing error"; exit 1; fi

# Trials of other macro arrangements, each in a folder of its own through the first global route, with the
# placement picture and the congestion map.
R2_TRIALS := staging_north bank_pairs
.PHONY: $(addprefix r2-trial-,$(R2_TRIALS))
$(addprefix r2-trial-,$(R2_TRIALS)): r2-trial-%: r2-source
	@$(MAKE) --no-print-directory FLOW_DESIGN=$(R2_DESIGN) FLOW_BUILD_DIR=$(R2_DIR)/trial_$*/flow \
		FLOW_SETTINGS="$(R2_SETTINGS) release2/trial_$*.tcl" FLOW_MACRO_SCRIPT=release2/macros.tcl \
		FLOW_SPARE_SCRIPT=release2/spares.tcl FLOW_UNBLOCK_SCRIPT=release2/spare_unblock.tcl flow-picture flow-groute \
		$(R2_DIR)/trial_$*/flow/pnr/first_route_gcells.txt

# the project's own checks on the routed layout, utilization against release 2.0's target
R2_CHECK_VARS = $(R2_FLOW_VARS) CHECK_DIR=$(R2_DIR)/checks CHECK_DESIGN=$(R2_DESIGN) CHECK_UTILIZATION_TARGET=0.62

.PHONY: r2-checks r2-checks-refused r2-views r2-views-commit r2-handoff r2-equiv r2-equiv-place r2-abstract r2-pin-order \
	r2-spare-report r2-spare-report-refused r2-spare-edits r2-picture

r2-checks: r2-flow
	@$(MAKE) --no-print-directory $(R2_CHECK_VARS) checks

r2-checks-refused: r2-flow
	@$(MAKE) --no-print-directory $(R2_CHECK_VARS) checks-refused

# Views, with the abstracts corrected as release 1.1's, and release 2.0's pin order, which must keep release 1.0's
# edges and order while positions and layers change. The changes are listed for the controller top.
R2_VIEWS := $(R2_DIR)/views
R2_HANDOFF_RUN ?= 27_r2_signoff_record
$(eval $(call abstract_correction,$(R2_VIEWS),$(R2_PNR)))
# The timing model writer of release 2.0's block differs from the flat timing without arcs between output pins by
# up to 0.13 ps on its own (scan_out[53] at SS, run 28), which is interpolation in its tables, not the missing arcs
# that the correction mends. The correction therefore asks agreement within 0.2 ps here, far under the 5 ps that
# the abstract check allows.
$(R2_VIEWS)/corrected_%.lib: ABSTRACT_AGREEMENT_PS = 0.2
R2_VIEWS_VARS = $(R2_CHECK_VARS) VIEWS_DIR=$(R2_VIEWS) HANDOFF_DIR=$(R2_DIR)/handoff HANDOFF_RUN=$(R2_HANDOFF_RUN) \
	HANDOFF_LIBERTY=$(R2_VIEWS)/corrected_%.lib
# The supply pins follow the M9 straps, whose number falls with the die, so only the signal pins, those on the
# four edges, are compared.
r2_pin_order_same = grep -v ",area," views/pin_order.csv > $(R2_VIEWS)/pin_order_edges_committed.csv && \
	grep -v ",area," $(1) > $(1:.csv=_edges.csv) && \
	python3 eco/same_pin_order.py --committed $(R2_VIEWS)/pin_order_edges_committed.csv --built $(1:.csv=_edges.csv) \
	--columns pin,direction,edge,order

r2-pin-order: r2-flow
	@$(MAKE) --no-print-directory $(R2_VIEWS_VARS) pin-order
	@$(call r2_pin_order_same,$(R2_VIEWS)/pin_order.csv) --changes $(R2_VIEWS)/pin_changes.csv

# The comparison must refuse release 2.0's pin order with two pins swapped.
.PHONY: r2-pin-order-refused
r2-pin-order-refused: r2-pin-order
	@python3 eco/same_pin_order.py --swap-copy $(R2_VIEWS)/pin_order.csv $(R2_VIEWS)/pin_order_swapped.csv
	@status=0; $(call r2_pin_order_same,$(R2_VIEWS)/pin_order_swapped.csv) > $(R2_VIEWS)/pin_order_swapped.log 2>&1 \
		|| status=$$?; if [ $$status -eq 1 ]; then tail -1 $(R2_VIEWS)/pin_order_swapped.log; \
		echo "pin order comparison: refused a swapped pin order as it should be"; \
	else cat $(R2_VIEWS)/pin_order_swapped.log; echo "pin order comparison: ended with $$status on a swapped pin order"; exit 1; fi

r2-views: r2-flow
	@$(MAKE) --no-print-directory $(R2_VIEWS_VARS) views-rules
	@$(MAKE) --no-print-directory r2-pin-order

# Copy the built rule report, pin order and pin changes over the committed ones, after a change that moves them.
R2_NAME ?= r2
r2-views-commit: r2-views
	cp $(R2_VIEWS)/rules.rpt views/rules_$(R2_NAME).rpt
	cp $(R2_VIEWS)/pin_order.csv views/pin_order_$(R2_NAME).csv
	cp $(R2_VIEWS)/pin_changes.csv views/pin_changes_$(R2_NAME).csv

r2-handoff: r2-flow
	@$(MAKE) --no-print-directory $(R2_VIEWS_VARS) handoff
	@$(MAKE) --no-print-directory r2-pin-order

r2-abstract: r2-flow
	@$(MAKE) --no-print-directory $(R2_VIEWS_VARS) views-abstract

# the final netlist against release 2.0's copy of the RTL, by the flow's own rule
r2-equiv: r2-flow
	@$(R2_FLOW) EQUIV_DIR=$(R2_DIR)/equiv EQUIV_NETLIST=$(R2_PNR)/6_final.v equiv

# the last netlist of the flow through placement against the same copy
r2-equiv-place: r2-source
	@$(R2_FLOW) EQUIV_DIR=$(R2_DIR)/equiv_place equiv

# the spare report of release 2.0, and its refusal of a copy with an untied input and a joined output
$(R2_DIR)/spare_report.txt: $(R2_PNR)/6_final.def scripts/spare_report.py
	@$(SPARE_REPORT) --def $< --report $@.new > $(R2_DIR)/spare_report.log 2>&1 || (cat $(R2_DIR)/spare_report.log; exit 1)
	@mv $@.new $@
	@grep -E "^  ([0-9]+ spares|largest)|^SPARE REPORT" $@

r2-spare-report: r2-flow
	@$(MAKE) --no-print-directory $(R2_DIR)/spare_report.txt

r2-spare-report-refused: r2-flow
	@mkdir -p $(R2_CASES)
	@python3 tests/cases/spare_joined.py $(R2_PNR)/6_final.def $(R2_CASES)/spare_joined.def
	@status=0; $(SPARE_REPORT) --def $(R2_CASES)/spare_joined.def > $(R2_CASES)/spare_joined.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: input .* is open" $(R2_CASES)/spare_joined.log \
		&& grep -q "^FAIL: output .* is connected" $(R2_CASES)/spare_joined.log; then \
		grep "^FAIL" $(R2_CASES)/spare_joined.log; echo "spare report: refused as it should be"; \
	else tail -5 $(R2_CASES)/spare_joined.log; echo "spare report: ended with $$status on an untied input and a joined output"; exit 1; fi

# The metal-only edit writer on release 2.0: against release 2.0's own synthesis it must find nothing to change,
# and against release 1.2's RTL, whose STATUS lacks the fix, it must map that change back onto release 2.0's spares.
R2_EDITS_REFERENCE_12 := $(R2_DIR)/release12/flow/syn/$(FLOW_TOP).v
.PHONY: r2-release12-synth
r2-release12-synth:
	@python3 eco/source.py --out $(R2_DIR)/release12/src --design $(R2_DIR)/release12/design.json $(ECO_PATCHES)
	@$(MAKE) --no-print-directory FLOW_DESIGN=$(R2_DIR)/release12/design.json FLOW_BUILD_DIR=$(R2_DIR)/release12/flow flow-synth

r2_spare_edits = python3 eco/spare_edits.py --layout $(R2_PNR)/6_final.v --def $(R2_PNR)/6_final.def --reference $(1) \
	$(addprefix --lef ,$(FLOW_LEFS)) $(addprefix --liberty ,$(ECO3_LIBERTY)) --prefix r2_ --reach $(ECO3_REACH) \
	--work $(R2_DIR)/$(2) --needs $(R2_DIR)/$(2)/needs.txt --out $(R2_DIR)/$(2)/edits.txt > $(R2_DIR)/$(2).log 2>&1 \
	|| (cat $(R2_DIR)/$(2).log; exit 1)

r2-spare-edits: r2-flow r2-release12-synth
	@mkdir -p $(R2_DIR)/edits_same $(R2_DIR)/edits_release12
	@status=0; python3 eco/spare_edits.py --layout $(R2_PNR)/6_final.v --def $(R2_PNR)/6_final.def \
		--reference $(R2_FLOW_DIR)/syn/$(FLOW_TOP).v $(addprefix --lef ,$(FLOW_LEFS)) $(addprefix --liberty ,$(ECO3_LIBERTY)) \
		--prefix r2_ --reach $(ECO3_REACH) --work $(R2_DIR)/edits_same --needs $(R2_DIR)/edits_same/needs.txt \
		--out $(R2_DIR)/edits_same/edits.txt > $(R2_DIR)/edits_same.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^spare_edits: FAILED: no endpoint differs" $(R2_DIR)/edits_same.log; then \
		grep -E "^spare_edits: ([0-9]+ endpoints|FAILED)" $(R2_DIR)/edits_same.log; \
		echo "spare edits: nothing to change against release 2.0's own synthesis, as it should be"; \
	else tail -5 $(R2_DIR)/edits_same.log; echo "spare edits: ended with $$status against release 2.0's own synthesis"; exit 1; fi
	@$(call r2_spare_edits,$(R2_EDITS_REFERENCE_12),edits_release12)
	@grep -E "^spare_edits: ([0-9]+ endpoints|mapped patch|[0-9]+ edits|after the edits)" $(R2_DIR)/edits_release12.log

# picture of the routed layout with the spare clusters marked
$(R2_PNR)/spares.png: $(R2_PNR)/6_final.def eco/spare_picture.tcl
	@FLOW_BUILD=$(R2_PNR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/spare_picture.tcl \
		> $(R2_PNR)/spare_picture.log 2>&1 || (tail -20 $(R2_PNR)/spare_picture.log; exit 1)
	@grep -E "^picture" $(R2_PNR)/spare_picture.log

r2-picture: r2-flow
	@$(MAKE) --no-print-directory $(R2_PNR)/spares.png

# The whole sign-off of release 2.0 on its routed block with the project's own checks and views. The frozen table
# compares it with release 1.3's layout, which is built first. SIGNOFF_FLAGS=--record renews its record in
# runs/signoff.csv.
.PHONY: signoff-r2 release-r2
R2_SIGNOFF_CONFIG := signoff/cressida_rce_r2.toml
signoff-r2: eco3-flow r2-checks r2-views r2-spare-report
	signoff run $(R2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r2

# the same with the sign-off's release bars and the hand-off
release-r2: eco3-flow r2-checks r2-handoff r2-spare-report
	signoff run $(R2_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_r2
