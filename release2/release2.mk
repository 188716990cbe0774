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
R2_FLOW_VARS = FLOW_DESIGN=$(R2_DESIGN) FLOW_BUILD_DIR=$(R2_FLOW_DIR) FLOW_SETTINGS="$(R2_SETTINGS)" \
	FLOW_MACRO_SCRIPT=release2/macros.tcl FLOW_SPARE_SCRIPT=release2/spares.tcl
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
r2-seeds: r2-source
	$(MAKE) seeds SEEDS_DESIGN=$(R2_DESIGN) SEEDS_DIR=$(R2_DIR)/seeds SEEDS_TESTS="$(SEEDS_TESTS) flush_writes miss_reads"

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
		FLOW_SPARE_SCRIPT=release2/spares.tcl flow-picture flow-groute \
		$(R2_DIR)/trial_$*/flow/pnr/first_route_gcells.txt
