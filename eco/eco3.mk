# Release 1.3: the metal-only fix of STATUS.no_refill, on the spare cells of release 1.2

# make eco3-source writes the copy of release 1.3: release 1.1's patches, then the fix and its bench.
ECO3_DIR ?= build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_PATCHES ?= $(ECO_PATCHES) eco/no_refill.patch eco/no_refill_bench.patch

.PHONY: eco3-source eco3-synth eco3-seeds

eco3-source: $(ECO3_DESIGN)

$(ECO3_DESIGN): FORCE
	@python3 eco/source.py --out $(ECO3_SRC) --design $@ $(ECO3_PATCHES)

# The new RTL is synthesized by the released flow's script and settings. Its netlist is the reference of the
# metal-only change and of the equivalence check.
ECO3_FLOW_DIR := $(ECO3_DIR)/flow
ECO3_REFERENCE := $(ECO3_FLOW_DIR)/syn/$(FLOW_TOP).v

eco3-synth: eco3-source
	@$(MAKE) --no-print-directory FLOW_DESIGN=$(ECO3_DESIGN) FLOW_BUILD_DIR=$(ECO3_FLOW_DIR) flow-synth

# every randomized bench run of release 1.3 with every seed
eco3-seeds: eco3-source
	$(MAKE) seeds SEEDS_DESIGN=$(ECO3_DESIGN) SEEDS_DIR=$(ECO3_DIR)/seeds SEEDS_TESTS="$(SEEDS_TESTS) flush_writes miss_reads"

# layout of release 1.3

# The fix starts from release 1.2's routed database, with its DEF and netlist beside it.
ECO3_START_ODB ?= build/eco2/flow/pnr/6_final.odb
ECO3_START = $(basename $(ECO3_START_ODB))
ECO3_PNR := $(ECO3_FLOW_DIR)/pnr
ECO3_EDITS := eco/no_refill_edits.txt
ECO3_PREFIX ?= eco3_
ECO3_REACH ?= 60
ECO3_LIBERTY = $(call check_libs,SS)

ifneq ($(PNR_DIR),$(ECO3_PNR))

.PHONY: eco3-edits eco3-edits-commit eco3-edits-refused eco3-flow eco3-equiv

$(ECO3_PNR):
	mkdir -p $@

# Synthesis of the new RTL, by the released flow's script and settings.
$(ECO3_REFERENCE): $(ECO3_DESIGN) FORCE
	@$(MAKE) --no-print-directory FLOW_DESIGN=$(ECO3_DESIGN) FLOW_BUILD_DIR=$(ECO3_FLOW_DIR) flow-synth

# The edits are written from release 1.2's netlist and the new RTL's, and must equal the committed file that the
# layout reads, below its first line.
spare_edits = python3 eco/spare_edits.py --layout $(1).v --def $(1).def --reference $(ECO3_REFERENCE) \
	$(addprefix --lef ,$(FLOW_LEFS)) $(addprefix --liberty ,$(ECO3_LIBERTY)) --prefix $(ECO3_PREFIX) \
	--reach $(ECO3_REACH) --work $(ECO3_DIR)/$(2) --needs $(ECO3_DIR)/$(2)/needs.txt

$(ECO3_DIR)/edits.txt: $(ECO3_START).v $(ECO3_START).def $(ECO3_REFERENCE) eco/spare_edits.py eco/cones.py
	@echo "spare edits, log in $(ECO3_DIR)/edits.log"
	@$(call spare_edits,$(ECO3_START),edits_work) --out $@.new > $(ECO3_DIR)/edits.log 2>&1 \
		|| (cat $(ECO3_DIR)/edits.log; exit 1)
	@grep -E "^spare_edits: ([0-9]+ endpoints|mapped patch|estimated|after the edits|[0-9]+ edits)" $(ECO3_DIR)/edits.log
	@mv $@.new $@

eco3-edits: $(ECO3_DIR)/edits.txt
	@if [ ! -f $(ECO3_EDITS) ]; then echo "$(ECO3_EDITS) is not committed yet: make eco3-edits-commit"; exit 1; fi
	@tail -n +2 $(ECO3_EDITS) > $(ECO3_DIR)/edits_committed.body; tail -n +2 $< > $(ECO3_DIR)/edits_built.body; \
	if diff $(ECO3_DIR)/edits_committed.body $(ECO3_DIR)/edits_built.body > $(ECO3_DIR)/edits.diff; then \
		echo "spare edits: the built edits equal $(ECO3_EDITS)"; \
	else head -20 $(ECO3_DIR)/edits.diff; echo "spare edits: the built edits differ from $(ECO3_EDITS)"; exit 1; fi

eco3-edits-commit: $(ECO3_DIR)/edits.txt
	cp $< $(ECO3_EDITS)

# The edits must be refused on a copy of release 1.2 whose spares within 70 um of the allocator's status logic are
# all taken.
eco3-edits-refused: $(ECO3_START).v $(ECO3_START).def $(ECO3_REFERENCE)
	@mkdir -p $(ECO3_DIR)/refused
	@python3 tests/cases/spares_taken.py --netlist $(ECO3_START).v --def $(ECO3_START).def --near 122,190 --radius 70 \
		--out $(ECO3_DIR)/refused/taken
	@status=0; $(call spare_edits,$(ECO3_DIR)/refused/taken,refused) --out $(ECO3_DIR)/refused/edits.txt \
		> $(ECO3_DIR)/refused/edits.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^spare_edits: short within" $(ECO3_DIR)/refused/edits.log; then \
		grep -E "^spare_edits: (short within|FAILED)" $(ECO3_DIR)/refused/edits.log | head -5; \
		echo "spare edits: refused a layout without free spares near the fix as they should be"; \
	else tail -5 $(ECO3_DIR)/refused/edits.log; echo "spare edits: ended with $$status without free spares near the fix"; exit 1; fi

# The metal-only stage: the committed edits on release 1.2's routed database, then the flow's final step, whose fill
# finds every row filled already.
ECO3_ENV = FLOW_BUILD=$(ECO3_PNR) FLOW_NETLIST=$(ECO3_REFERENCE) METAL_START=$(ECO3_START_ODB) METAL_EDITS=$(ECO3_EDITS) \
	METAL_PREFIX=$(ECO3_PREFIX)
ECO3_SCRIPTS := flow/settings.tcl flow/common.tcl flow/corners.tcl flow/rules.tcl eco/common.tcl tools/tools.mk

# Each stage reruns only when the content of its inputs changes.
$(ECO3_PNR)/5_metal.stamp: $(ECO3_START_ODB) FORCE | $(ECO3_PNR)
	@$(FLOW_STAMP) $@ $(ECO3_START_ODB) $(ECO3_EDITS) eco/metal_fix.tcl $(ECO3_SCRIPTS) $(wildcard tools/hooks/eco.tcl)
$(ECO3_PNR)/5_metal.odb: $(ECO3_PNR)/5_metal.stamp
	@echo "metal-only fix, log in $(ECO3_PNR)/5_metal.log"
	@start=$$(date +%s); $(ECO3_ENV) $(LAYOUT_COMMAND) -log $(ECO3_PNR)/5_metal.log eco/metal_fix.tcl > /dev/null 2>&1 \
		|| { grep -E "FLOW-ERROR|ERROR|Error" $(ECO3_PNR)/5_metal.log | tail -20; exit 1; }; \
		echo "5_metal took $$(( $$(date +%s) - start )) s" | tee $(ECO3_PNR)/5_metal.time
	@grep -E "^(metal fix|global route of|detailed route of)" $(ECO3_PNR)/5_metal.log

$(ECO3_PNR)/6_final.stamp: $(ECO3_PNR)/5_metal.odb FORCE | $(ECO3_PNR)
	@$(FLOW_STAMP) $@ flow/final.tcl $(ECO3_PNR)/5_metal.odb $(ECO3_SCRIPTS) constraints/func.sdc constraints/shift.sdc
$(ECO3_PNR)/6_final.odb: $(ECO3_PNR)/6_final.stamp
	@echo "final layout of release 1.3, log in $(ECO3_PNR)/6_final.log"
	@$(ECO3_ENV) FINAL_STEP=layout FINAL_FROM=5_metal $(LAYOUT_COMMAND) -log $(ECO3_PNR)/6_final.log flow/final.tcl > /dev/null 2>&1 \
		|| { grep -E "FLOW-ERROR|ERROR|Error" $(ECO3_PNR)/6_final.log | tail -20; exit 1; }
	@grep -E "^(final layout|abstract)" $(ECO3_PNR)/6_final.log

$(ECO3_PNR)/6_final.def $(ECO3_PNR)/6_final.v $(ECO3_PNR)/6_final.sdc $(ECO3_PNR)/6_final.lef: $(ECO3_PNR)/6_final.odb
	@test -f $@ || (echo "$@ is missing; remove $(ECO3_PNR)/6_final.stamp to finish again"; exit 1)
ifneq ($(VIEWS_PNR),$(ECO3_PNR))
$(ECO3_PNR)/6_final_shift.sdc: $(ECO3_PNR)/6_final.odb
	@test -f $@ || (echo "$@ is missing; remove $(ECO3_PNR)/6_final.stamp to finish again"; exit 1)
endif

# each corner's parasitics and timing view, one session a corner
$(ECO3_PNR)/6_final_%.lib $(ECO3_PNR)/6_final_%.spef: $(ECO3_PNR)/6_final.odb flow/final.tcl
	@$(ECO3_ENV) FINAL_STEP=view FINAL_CORNER=$* $(LAYOUT_COMMAND) -log $(ECO3_PNR)/6_view_$*.log flow/final.tcl > /dev/null 2>&1 \
		|| (grep -E "FLOW-ERROR|ERROR|Error" $(ECO3_PNR)/6_view_$*.log | tail -20; exit 1)
	@grep -E "^view " $(ECO3_PNR)/6_view_$*.log

$(ECO3_PNR)/6_final.gds: $(ECO3_PNR)/6_final.def flow/gds.py
	@$(PYTHON_EXE) flow/gds.py --def $< --tech $(FLOW_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
		$(addprefix --gds ,$(FLOW_CELL_GDS)) --out $@ > $(ECO3_PNR)/gds.log 2>&1 || (tail -20 $(ECO3_PNR)/gds.log; exit 1)
	@tail -1 $(ECO3_PNR)/gds.log

# picture of the layout with the spare clusters and the spares that the fix uses marked
$(ECO3_PNR)/final.png: $(ECO3_PNR)/6_final.def $(ECO3_EDITS) eco/spare_picture.tcl
	@echo "picture $@"
	@FLOW_BUILD=$(ECO3_PNR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_EDITS=$(ECO3_EDITS) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit eco/spare_picture.tcl > $(ECO3_PNR)/final_picture.log 2>&1 \
		|| (tail -20 $(ECO3_PNR)/final_picture.log; exit 1)
	@grep -E "^picture" $(ECO3_PNR)/final_picture.log

eco3-flow: $(foreach corner,SS TT FF,$(ECO3_PNR)/6_final_$(corner).lib) $(ECO3_PNR)/6_final.gds $(ECO3_PNR)/final.png \
	$(ECO3_PNR)/6_final.sdc $(ECO3_PNR)/6_final_shift.sdc $(ECO3_PNR)/6_final.lef

# The final netlist must equal the new RTL's synthesized netlist register by register.
$(ECO3_DIR)/equiv/final.v: $(ECO3_PNR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

eco3-equiv: $(ECO3_DIR)/equiv/final.v $(ECO3_REFERENCE)
	@echo "final netlist against the new RTL's synthesis, register by register, log in $(ECO3_DIR)/equiv/pair"
	@$(EQUIV_PAIR) --golden $(ECO3_REFERENCE) --candidate $(ECO3_DIR)/equiv/final.v --work $(ECO3_DIR)/equiv/pair \
		--points $(ECO3_DIR)/equiv/pair_points.txt || (echo "the final netlist differs from the new RTL's synthesis"; exit 1)

# The project's own checks and views, on the layout of release 1.3, with its abstracts corrected as release 1.1's.
ECO3_VIEWS := $(ECO3_DIR)/views
ECO3_HANDOFF_RUN ?= 24_eco3_signoff_record
$(eval $(call abstract_correction,$(ECO3_VIEWS),$(ECO3_PNR)))
ECO3_CHECK_VARS = CHECK_PNR=$(ECO3_PNR) CHECK_DIR=$(ECO3_DIR)/checks CHECK_DESIGN=$(ECO3_DESIGN)
ECO3_VIEWS_VARS = $(ECO3_CHECK_VARS) VIEWS_PNR=$(ECO3_PNR) VIEWS_DIR=$(ECO3_VIEWS) \
	HANDOFF_DIR=$(ECO3_DIR)/handoff HANDOFF_RUN=$(ECO3_HANDOFF_RUN) HANDOFF_LIBERTY=$(ECO3_VIEWS)/corrected_%.lib

.PHONY: eco3-checks eco3-views eco3-views-commit eco3-handoff

# The spares join no scan chain, so the chains are release 1.2's.
$(ECO3_PNR)/scan_chains.txt: $(dir $(ECO3_START_ODB))scan_chains.txt | $(ECO3_PNR)
	cp $< $@

# The utilization check judges the first placement, which is release 1.1's, so it is left to release 1.1's checks.
eco3-checks: eco3-flow $(ECO3_PNR)/scan_chains.txt
	@$(MAKE) --no-print-directory $(ECO3_CHECK_VARS) check-rules check-clock check-vt check-scan check-x

eco3-views: eco3-flow $(ECO3_PNR)/scan_chains.txt
	@$(MAKE) --no-print-directory $(ECO3_VIEWS_VARS) views-rules pin-order
	@$(call pin_order_same,views/pin_order.csv,$(ECO3_VIEWS)/pin_order.csv)

eco3-views-commit: eco3-views
	cp $(ECO3_VIEWS)/rules.rpt views/rules_eco3.rpt

eco3-handoff: eco3-flow $(ECO3_PNR)/scan_chains.txt
	@$(MAKE) --no-print-directory $(ECO3_VIEWS_VARS) handoff
	@$(call pin_order_same,views/pin_order.csv,$(ECO3_VIEWS)/pin_order.csv)

else

# The layout of release 1.3 is the metal-only stage's. The flow's own layout stages must not rebuild it.
ifneq ($(filter flow-floorplan flow-place flow-cts flow-groute flow-route flow-eco flow-final flow-views flow-gds flow-handoff,$(MAKECMDGOALS)),)
$(error the layout in $(ECO3_PNR) is made by make eco3-flow, not by the flow's stages)
endif

endif
