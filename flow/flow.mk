# Synthesis and layout through placement

ifndef LAYOUT_COMMAND
include tools/tools.mk
endif

FLOW_TOP := cressida_rce
FLOW_DESIGN ?= design.json
FLOW_BUILD_DIR ?= build/flow
SYN_DIR := $(FLOW_BUILD_DIR)/syn
PNR_DIR := $(FLOW_BUILD_DIR)/pnr
FLOW_NETLIST := $(SYN_DIR)/$(FLOW_TOP).v
FLOW_SYNCHRONIZERS := $(SYN_DIR)/synchronizers.txt
FLOW_STAMP := python3 flow/stamp.py

# RTL sources and include folders of the design description
FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))')
FLOW_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)")).get("inc") or []))')

# A later release's layout may replace settings and the macro placement script, add a stage of spare cells, and
# a stage that takes their padding off before the fill, and a stage that mends the last route faults.
FLOW_SETTINGS ?=
FLOW_MACRO_SCRIPT ?= flow/macros.tcl
FLOW_SPARE_SCRIPT ?=
FLOW_UNBLOCK_SCRIPT ?=
FLOW_ROUTE_FIX_SCRIPT ?=
FLOW_SETTINGS_ARGS = $(addprefix --settings ,flow/settings.tcl $(FLOW_SETTINGS))

# environment of synthesis and of the layout stages
SYNTH_ENV = SYN_DIR=$(SYN_DIR) FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(FLOW_RTL)" RTL_INCLUDES="$(FLOW_INCLUDES)"
LAYOUT_ENV = FLOW_BUILD=$(PNR_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SYNCHRONIZERS=$(FLOW_SYNCHRONIZERS) \
	$(if $(FLOW_SETTINGS),FLOW_SETTINGS="$(FLOW_SETTINGS)")

.PHONY: flow-synth flow-floorplan flow-place flow-picture flow-check flow-refused flow-ci flow-clean FORCE

flow-synth: $(FLOW_NETLIST) $(FLOW_SYNCHRONIZERS)
flow-floorplan: $(PNR_DIR)/1_floorplan.odb
flow-place: $(PNR_DIR)/2_place.odb
flow-picture: $(PNR_DIR)/place.png
flow-check: $(PNR_DIR)/check_floorplan.log
flow-ci: flow-check flow-refused

$(SYN_DIR) $(PNR_DIR):
	mkdir -p $@

FORCE:

# Synthesis reruns when the RTL, its scripts, settings or constraints change in content.
$(SYN_DIR)/synth.stamp: FORCE | $(SYN_DIR)
	@$(FLOW_STAMP) $@ $(FLOW_DESIGN) $(FLOW_RTL) tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/func.sdc

$(FLOW_NETLIST): $(SYN_DIR)/synth.stamp
	@echo "synthesis, log in $(SYN_DIR)/synth.log"
	@rm -rf $(SYN_DIR)/stages
	@$(SYNTH_ENV) $(SYNTH_COMMAND) > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack) " $(SYN_DIR)/synth.log

# Instances of the synchronizer modules, from the hierarchy of the elaborated design.
$(FLOW_SYNCHRONIZERS): $(SYN_DIR)/synth.stamp flow/hierarchy.py tools/hierarchy.tcl
	@echo "synchronizer list, log in $(SYN_DIR)/elab.log"
	@$(SYNTH_ENV) $(ELAB_COMMAND) > $(SYN_DIR)/elab.log 2>&1 || (tail -20 $(SYN_DIR)/elab.log; exit 1)
	@python3 flow/hierarchy.py $(SYN_DIR)/hierarchy.v $(FLOW_TOP) rce_sync rce_reset_sync > $@

# A layout stage: name, script, the stage before it, other inputs.
# Its stamp hashes every input, and the stage reruns only when that stamp changes. The stage opens the database of
# the stage before it.
define layout_stage
$(PNR_DIR)/$(1).stamp: $(2) $(3) $(4) flow/settings.tcl flow/common.tcl tools/tools.mk $(FLOW_SETTINGS) FORCE | $(PNR_DIR)
	@$$(FLOW_STAMP) $$@ $(2) $(3) $(4) flow/settings.tcl flow/common.tcl tools/tools.mk $(FLOW_SETTINGS)
$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@echo "stage $(1), log in $(PNR_DIR)/$(1).log"
	@$$(LAYOUT_ENV) $(if $(filter %.odb,$(3)),FLOW_FROM=$(basename $(notdir $(3)))) $$(LAYOUT_COMMAND) -log $(PNR_DIR)/$(1).log $(2) > /dev/null 2>&1 || (grep -E "FLOW-ERROR|ERROR|Error" $(PNR_DIR)/$(1).log | tail -20; exit 1)
	@grep -E "^(worst slack|every|[0-9]+ (macros|flops|chains|supply|vias|masters|ports))|^core |^placed|^SLVT|reserved tracks" $(PNR_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,1_1_floorplan,flow/floorplan.tcl,$(FLOW_NETLIST),constraints/func.sdc))
$(eval $(call layout_stage,1_2_tracks,flow/tracks.tcl,$(PNR_DIR)/1_1_floorplan.odb,))
$(eval $(call layout_stage,1_3_macros,$(FLOW_MACRO_SCRIPT),$(PNR_DIR)/1_2_tracks.odb,))
$(eval $(call layout_stage,1_4_pins,flow/pins.tcl,$(PNR_DIR)/1_3_macros.odb,flow/rules.tcl))
$(eval $(call layout_stage,1_5_taps,flow/taps.tcl,$(PNR_DIR)/1_4_pins.odb,))
$(eval $(call layout_stage,1_6_power,flow/power.tcl,$(PNR_DIR)/1_5_taps.odb,flow/rules.tcl))
ifneq ($(FLOW_SPARE_SCRIPT),)
$(eval $(call layout_stage,1_6_spares,$(FLOW_SPARE_SCRIPT),$(PNR_DIR)/1_6_power.odb,flow/rules.tcl))
$(eval $(call layout_stage,1_7_rules,flow/apply_rules.tcl,$(PNR_DIR)/1_6_spares.odb,flow/rules.tcl))
else
$(eval $(call layout_stage,1_7_rules,flow/apply_rules.tcl,$(PNR_DIR)/1_6_power.odb,flow/rules.tcl))
endif
$(eval $(call layout_stage,1_8_scan,flow/scan_swap.tcl,$(PNR_DIR)/1_7_rules.odb,))
$(eval $(call layout_stage,2_1_global,flow/global_place.tcl,$(PNR_DIR)/1_8_scan.odb,flow/rules.tcl constraints/func.sdc tools/hooks/global_place.tcl))
$(eval $(call layout_stage,2_2_stitch,flow/scan_stitch.tcl,$(PNR_DIR)/2_1_global.odb,$(FLOW_SYNCHRONIZERS)))
$(eval $(call layout_stage,2_3_detail,flow/detail_place.tcl,$(PNR_DIR)/2_2_stitch.odb,flow/rules.tcl constraints/func.sdc tools/hooks/detail_place.tcl))

# The floorplan ends with the scan swap, the placement with timing repair.
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_8_scan.odb
	cp $< $@
$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/2_3_detail.odb
	@test -f $@ || (echo "$@ is missing; remove $(PNR_DIR)/2_3_detail.stamp to place again"; exit 1)

# picture of the placed layout, drawn by OpenROAD from the DEF
$(PNR_DIR)/place.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	@echo "picture $@"
	@FLOW_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || (tail -20 $(PNR_DIR)/picture.log; exit 1)
	@test -s $@

# The placed design against the floorplan and scan targets.
$(PNR_DIR)/check_floorplan.log: $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt $(FLOW_SYNCHRONIZERS) scripts/check_floorplan.py flow/settings.tcl $(FLOW_SETTINGS)
	@python3 scripts/check_floorplan.py --def $(PNR_DIR)/2_place.def $(FLOW_SETTINGS_ARGS) \
		--chains $(PNR_DIR)/scan_chains.txt --floorplan $(PNR_DIR)/floorplan.rpt --synchronizers $(FLOW_SYNCHRONIZERS) > $@.new 2>&1 || (cat $@.new; exit 1)
	@mv $@.new $@
	@cat $@

# The floorplan must refuse a netlist that needs more of the frozen core than its limit, and its check a placed
# design whose die has moved.
FLOW_CASES := $(FLOW_BUILD_DIR)/cases
flow-refused: $(FLOW_NETLIST) $(PNR_DIR)/check_floorplan.log tests/cases/floorplan_overfull.py tests/cases/floorplan_moved_die.py flow/floorplan.tcl
	@mkdir -p $(FLOW_CASES)
	@python3 tests/cases/floorplan_overfull.py $(FLOW_NETLIST) $(FLOW_CASES)/overfull.v
	@status=0; FLOW_BUILD=$(FLOW_CASES) FLOW_NETLIST=$(FLOW_CASES)/overfull.v $(if $(FLOW_SETTINGS),FLOW_SETTINGS="$(FLOW_SETTINGS)") $(LAYOUT_COMMAND) -log $(FLOW_CASES)/floorplan.log \
		flow/floorplan.tcl > /dev/null 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "FLOW-ERROR: cells and macros need" $(FLOW_CASES)/floorplan.log; then \
		grep FLOW-ERROR $(FLOW_CASES)/floorplan.log; echo "floorplan: refused as it should be"; \
	else tail -5 $(FLOW_CASES)/floorplan.log; echo "floorplan: ended with $$status on an overfull netlist, not with its limit"; exit 1; fi
	@python3 tests/cases/floorplan_moved_die.py $(PNR_DIR)/2_place.def $(FLOW_CASES)/moved_die.def
	@python3 scripts/check_floorplan.py --def $(FLOW_CASES)/moved_die.def $(FLOW_SETTINGS_ARGS) --chains $(PNR_DIR)/scan_chains.txt \
		--floorplan $(PNR_DIR)/floorplan.rpt --synchronizers $(FLOW_SYNCHRONIZERS) > $(FLOW_CASES)/check_floorplan.log 2>&1 || true
	@if grep -q "^FAIL: die " $(FLOW_CASES)/check_floorplan.log && grep -q "^FLOORPLAN CHECK FAILED" $(FLOW_CASES)/check_floorplan.log; then \
		grep "^FAIL" $(FLOW_CASES)/check_floorplan.log; echo "check_floorplan: refused as it should be"; \
	else tail -5 $(FLOW_CASES)/check_floorplan.log; echo "check_floorplan: did not refuse a moved die"; exit 1; fi

flow-clean:
	rm -rf $(SYN_DIR) $(PNR_DIR) $(FLOW_CASES)

# Clock tree, routing, ECO and hand-off views

# The later stages load both repair corners and both modes, and share the trunk and port register procedures.
BACK_INPUTS := flow/corners.tcl flow/rules.tcl flow/port_registers.tcl constraints/func.sdc constraints/shift.sdc
BACK_HOOKS = $(wildcard tools/hooks/*.tcl)

.PHONY: flow-cts flow-groute flow-route flow-eco flow-final flow-views flow-gds flow-final-picture flow-handoff

flow-cts: $(PNR_DIR)/3_cts.odb
flow-groute: $(PNR_DIR)/4_1_groute.odb
flow-route: $(PNR_DIR)/4_2_route.odb
flow-eco: $(PNR_DIR)/5_eco.odb
flow-final: $(PNR_DIR)/6_final.odb
flow-views: $(foreach corner,SS TT FF,$(PNR_DIR)/6_final_$(corner).lib)
flow-gds: $(PNR_DIR)/6_final.gds
flow-final-picture: $(PNR_DIR)/final.png
flow-handoff: flow-views flow-gds flow-final-picture

$(eval $(call layout_stage,3_cts,flow/cts.tcl,$(PNR_DIR)/2_place.odb,$(BACK_INPUTS) $(BACK_HOOKS)))
$(eval $(call layout_stage,4_1_groute,flow/route.tcl,$(PNR_DIR)/3_cts.odb,$(BACK_INPUTS) $(BACK_HOOKS)))
$(eval $(call layout_stage,4_2_route,flow/route.tcl,$(PNR_DIR)/4_1_groute.odb,$(BACK_INPUTS) $(BACK_HOOKS)))
ifneq ($(FLOW_ROUTE_FIX_SCRIPT),)
$(eval $(call layout_stage,4_3_route_fix,$(FLOW_ROUTE_FIX_SCRIPT),$(PNR_DIR)/4_2_route.odb,$(BACK_INPUTS) $(BACK_HOOKS)))
$(eval $(call layout_stage,5_eco,flow/eco.tcl,$(PNR_DIR)/4_3_route_fix.odb,$(BACK_INPUTS) $(BACK_HOOKS)))
$(PNR_DIR)/5_eco.odb: LAYOUT_ENV += ECO_FROM=4_3_route_fix
else
$(eval $(call layout_stage,5_eco,flow/eco.tcl,$(PNR_DIR)/4_2_route.odb,$(BACK_INPUTS) $(BACK_HOOKS)))
endif
ifneq ($(FLOW_UNBLOCK_SCRIPT),)
$(eval $(call layout_stage,5_1_unblock,$(FLOW_UNBLOCK_SCRIPT),$(PNR_DIR)/5_eco.odb,flow/rules.tcl))
$(eval $(call layout_stage,6_final,flow/final.tcl,$(PNR_DIR)/5_1_unblock.odb,$(BACK_INPUTS)))
$(PNR_DIR)/6_final.odb: LAYOUT_ENV += FINAL_FROM=5_1_unblock
else
$(eval $(call layout_stage,6_final,flow/final.tcl,$(PNR_DIR)/5_eco.odb,$(BACK_INPUTS)))
endif

# One script routes in two sessions, each saving its database.
$(PNR_DIR)/4_1_groute.odb: LAYOUT_ENV += ROUTE_STEP=global
$(PNR_DIR)/4_2_route.odb: LAYOUT_ENV += ROUTE_STEP=detail
$(PNR_DIR)/6_final.odb: LAYOUT_ENV += FINAL_STEP=layout
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.sdc $(PNR_DIR)/6_final.lef: $(PNR_DIR)/6_final.odb
	@test -f $@ || (echo "$@ is missing; remove $(PNR_DIR)/6_final.stamp to finish again"; exit 1)

# Each corner's parasitics and timing view come from a session that loads that corner alone.
$(PNR_DIR)/6_final_%.lib $(PNR_DIR)/6_final_%.spef: $(PNR_DIR)/6_final.odb flow/final.tcl
	$(LAYOUT_ENV) FINAL_STEP=view FINAL_CORNER=$* $(LAYOUT_COMMAND) -log $(PNR_DIR)/6_view_$*.log flow/final.tcl > /dev/null 2>&1 \
		|| (grep -E "FLOW-ERROR|ERROR|Error" $(PNR_DIR)/6_view_$*.log | tail -20; exit 1)
	@grep -E "^view " $(PNR_DIR)/6_view_$*.log

# GDS merged by KLayout from the final DEF and the kit's cell layouts
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(FLOW_KIT)/lef/fakeram_256x128.lef $(FLOW_KIT)/lef/fakeram7_256x32.lef
FLOW_CELL_GDS := $(foreach tag,L R SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(FLOW_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
		$(addprefix --gds ,$(FLOW_CELL_GDS)) --out $@ > $(PNR_DIR)/gds.log 2>&1 || (tail -20 $(PNR_DIR)/gds.log; exit 1)
	tail -1 $(PNR_DIR)/gds.log

# picture of the routed layout, drawn by OpenROAD from the DEF
$(PNR_DIR)/final.png: $(PNR_DIR)/6_final.def flow/picture.tcl
	FLOW_BUILD=$(PNR_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
		> $(PNR_DIR)/final_picture.log 2>&1 || (tail -20 $(PNR_DIR)/final_picture.log; exit 1)
	test -s $@

# Pictures for the README, drawn large and scaled down: cells, macros and pin sides as doc/layout.png, and the
# routed layout as doc/layout_routed.png. Each names its generator and PICTURE_RUN, the run that made the DEF.
README_PICTURES := doc/layout.png doc/layout_routed.png
PICTURE_COMMAND = FLOW_BUILD=$(PNR_DIR) PICTURE_DEF=$(PNR_DIR)/6_final.def QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
PICTURE_RUN ?= the current build
PICTURE_NOTE = made by make readme-picture (flow/picture.tcl) from the final DEF of $(PICTURE_RUN)
.PHONY: readme-picture
readme-picture: $(PNR_DIR)/6_final.def flow/picture.tcl
	PICTURE_PNG=$(PNR_DIR)/readme_layout.png PICTURE_STYLE=floorplan PICTURE_RESOLUTION=0.2 PICTURE_TEXT=3.5 \
		$(PICTURE_COMMAND) > $(PNR_DIR)/readme_picture.log 2>&1 || (tail -20 $(PNR_DIR)/readme_picture.log; exit 1)
	convert $(PNR_DIR)/readme_layout.png -resize 50% -colors 64 -set comment "$(PICTURE_NOTE)" doc/layout.png
	PICTURE_PNG=$(PNR_DIR)/readme_routed.png PICTURE_RESOLUTION=0.2 \
		$(PICTURE_COMMAND) > $(PNR_DIR)/readme_routed.log 2>&1 || (tail -20 $(PNR_DIR)/readme_routed.log; exit 1)
	convert $(PNR_DIR)/readme_routed.png -resize 50% -colors 128 -set comment "$(PICTURE_NOTE)" doc/layout_routed.png
	ls -l $(README_PICTURES)

# The first global route, ended after the router's rip-up pass, and a heat map of its congestion on M6, where
# wires cross the macros. The picture is committed with its run record and names its generator and CONGESTION_RUN.
CONGESTION_PNG ?= runs/13_first_route_congestion.png
CONGESTION_RUN ?= the current build
.PHONY: congestion-picture
$(PNR_DIR)/first_route_gcells.txt $(PNR_DIR)/first_route.def: $(PNR_DIR)/3_cts.odb flow/congestion.tcl
	$(LAYOUT_ENV) $(LAYOUT_COMMAND) -log $(PNR_DIR)/first_route.log flow/congestion.tcl > /dev/null 2>&1 \
		|| (grep -E "FLOW-ERROR|ERROR|Error" $(PNR_DIR)/first_route.log | tail -20; exit 1)
	@grep -E "^(first global route|gcells of)" $(PNR_DIR)/first_route.log
congestion-picture: $(PNR_DIR)/first_route_gcells.txt flow/congestion_picture.tcl
	FLOW_BUILD=$(PNR_DIR) CONGESTION_PNG=$(PNR_DIR)/first_route_congestion.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/congestion_picture.tcl > $(PNR_DIR)/congestion_picture.log 2>&1 \
		|| (tail -20 $(PNR_DIR)/congestion_picture.log; exit 1)
	convert $(PNR_DIR)/first_route_congestion.png -dither None -colors 256 \
		-set comment "made by make congestion-picture (flow/congestion.tcl, flow/congestion_picture.tcl) in $(CONGESTION_RUN)" $(CONGESTION_PNG)
	ls -l $(CONGESTION_PNG)
