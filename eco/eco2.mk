# Release 1.2: spare cells added to the routed block of release 1.1

# Release 1.2 has release 1.1's RTL, bench and netlist. Its layout is release 1.1's routed database with spare
# clusters placed into free sites, their tie nets routed and the rows filled again.
ECO2_DIR ?= build/eco2
ECO2_PNR := $(ECO2_DIR)/flow/pnr
# release 1.1's routed database and netlist
ECO2_START := $(ECO_PNR)/6_final
ECO2_NETLIST := $(ECO_NETLIST)
ECO2_VIEWS := $(ECO2_DIR)/views
ECO2_HANDOFF_RUN ?= 23_eco2_signoff_record
ECO2_ENV = FLOW_BUILD=$(ECO2_PNR) FLOW_NETLIST=$(ECO2_NETLIST) SPARE_START=$(ECO2_START).odb
ECO2_COMMON := flow/settings.tcl flow/common.tcl flow/rules.tcl flow/corners.tcl eco/common.tcl tools/tools.mk \
	$(wildcard tools/hooks/eco.tcl)

ifneq ($(PNR_DIR),$(ECO2_PNR))

.PHONY: eco2-flow eco2-checks eco2-views eco2-views-commit eco2-handoff eco2-spare-report \
	eco2-spare-report-refused eco2-picture

$(ECO2_PNR):
	mkdir -p $@

# The spare stage reruns only when the content of its inputs changes.
$(ECO2_PNR)/5_spares.stamp: eco-flow FORCE | $(ECO2_PNR)
	@$(FLOW_STAMP) $@ eco/spare_cells.tcl $(ECO2_START).odb $(ECO2_COMMON)
$(ECO2_PNR)/5_spares.odb: $(ECO2_PNR)/5_spares.stamp $(ECO2_START).odb
	@echo "spare cells, log in $(ECO2_PNR)/5_spares.log"
	@$(ECO2_ENV) $(LAYOUT_COMMAND) -log $(ECO2_PNR)/5_spares.log eco/spare_cells.tcl > /dev/null 2>&1 \
		|| { grep -E "FLOW-ERROR|ERROR|Error" $(ECO2_PNR)/5_spares.log | tail -20; exit 1; }
	@grep -E "^spares: ([0-9.]+ (clusters|standard|pin-dense)|lattice|round|detailed|[0-9.]+%)" $(ECO2_PNR)/5_spares.log

# the flow's final step: fill, database, DEF, netlist, both modes' constraints and the LEF abstract
$(ECO2_PNR)/6_final.stamp: $(ECO2_PNR)/5_spares.odb FORCE | $(ECO2_PNR)
	@$(FLOW_STAMP) $@ flow/final.tcl $(ECO2_PNR)/5_spares.odb $(ECO2_COMMON) constraints/func.sdc constraints/shift.sdc
$(ECO2_PNR)/6_final.odb: $(ECO2_PNR)/6_final.stamp $(ECO2_PNR)/5_spares.odb
	@echo "final layout of release 1.2, log in $(ECO2_PNR)/6_final.log"
	@$(ECO2_ENV) FINAL_STEP=layout FINAL_FROM=5_spares $(LAYOUT_COMMAND) -log $(ECO2_PNR)/6_final.log flow/final.tcl \
		> /dev/null 2>&1 || { grep -E "FLOW-ERROR|ERROR|Error" $(ECO2_PNR)/6_final.log | tail -20; exit 1; }
	@grep -E "^(final layout|abstract)" $(ECO2_PNR)/6_final.log

$(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.v $(ECO2_PNR)/6_final.sdc $(ECO2_PNR)/6_final.lef: $(ECO2_PNR)/6_final.odb
	@test -f $@ || (echo "$@ is missing; remove $(ECO2_PNR)/6_final.stamp to finish again"; exit 1)
ifneq ($(VIEWS_PNR),$(ECO2_PNR))
$(ECO2_PNR)/6_final_shift.sdc: $(ECO2_PNR)/6_final.odb
	@test -f $@ || (echo "$@ is missing; remove $(ECO2_PNR)/6_final.stamp to finish again"; exit 1)
endif

# The spares join no scan chain, so the chains are release 1.1's.
$(ECO2_PNR)/scan_chains.txt: $(dir $(ECO2_START))scan_chains.txt | $(ECO2_PNR)
	cp $< $@

# each corner's parasitics and timing view, one session a corner
$(ECO2_PNR)/6_final_%.lib $(ECO2_PNR)/6_final_%.spef: $(ECO2_PNR)/6_final.odb flow/final.tcl
	@$(ECO2_ENV) FINAL_STEP=view FINAL_CORNER=$* $(LAYOUT_COMMAND) -log $(ECO2_PNR)/6_view_$*.log flow/final.tcl > /dev/null 2>&1 \
		|| (grep -E "FLOW-ERROR|ERROR|Error" $(ECO2_PNR)/6_view_$*.log | tail -20; exit 1)
	@grep -E "^view " $(ECO2_PNR)/6_view_$*.log

$(ECO2_PNR)/6_final.gds: $(ECO2_PNR)/6_final.def flow/gds.py
	@$(PYTHON_EXE) flow/gds.py --def $< --tech $(FLOW_KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(FLOW_LEFS)) \
		$(addprefix --gds ,$(FLOW_CELL_GDS)) --out $@ > $(ECO2_PNR)/gds.log 2>&1 || (tail -20 $(ECO2_PNR)/gds.log; exit 1)
	@tail -1 $(ECO2_PNR)/gds.log

# picture of the routed layout with the spare clusters marked
$(ECO2_PNR)/final.png: $(ECO2_PNR)/6_final.def eco/spare_picture.tcl
	@echo "picture $@"
	@FLOW_BUILD=$(ECO2_PNR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/spare_picture.tcl \
		> $(ECO2_PNR)/final_picture.log 2>&1 || (tail -20 $(ECO2_PNR)/final_picture.log; exit 1)
	@grep -E "^picture" $(ECO2_PNR)/final_picture.log

eco2-flow: $(foreach corner,SS TT FF,$(ECO2_PNR)/6_final_$(corner).lib) $(ECO2_PNR)/6_final.gds $(ECO2_PNR)/final.png \
	$(ECO2_PNR)/6_final.sdc $(ECO2_PNR)/6_final_shift.sdc $(ECO2_PNR)/6_final.lef $(ECO2_PNR)/scan_chains.txt

# The spare report: clusters, spares by type, the largest distance from the standard-cell area to a cluster, and
# every spare input that is not tied or output that is connected.
SPARE_REPORT = python3 scripts/spare_report.py $(addprefix --lef ,$(FLOW_LEFS))
$(ECO2_DIR)/spare_report.txt: $(ECO2_PNR)/6_final.def scripts/spare_report.py
	@$(SPARE_REPORT) --def $< --report $@.new > $(ECO2_DIR)/spare_report.log 2>&1 || (cat $(ECO2_DIR)/spare_report.log; exit 1)
	@mv $@.new $@
	@grep -E "^  ([0-9]+ spares|largest)|^SPARE REPORT" $@

eco2-spare-report: $(ECO2_DIR)/spare_report.txt

# The report must refuse a copy of the DEF with one spare input untied and one spare output joined to a net.
eco2-spare-report-refused: $(ECO2_PNR)/6_final.def scripts/spare_report.py tests/cases/spare_joined.py
	@mkdir -p $(ECO2_DIR)/cases
	@python3 tests/cases/spare_joined.py $< $(ECO2_DIR)/cases/spare_joined.def
	@status=0; $(SPARE_REPORT) --def $(ECO2_DIR)/cases/spare_joined.def > $(ECO2_DIR)/cases/spare_joined.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: input .* is open" $(ECO2_DIR)/cases/spare_joined.log \
		&& grep -q "^FAIL: output .* is connected" $(ECO2_DIR)/cases/spare_joined.log; then \
		grep "^FAIL" $(ECO2_DIR)/cases/spare_joined.log; echo "spare report: refused as it should be"; \
	else tail -5 $(ECO2_DIR)/cases/spare_joined.log; echo "spare report: ended with $$status on an untied input and a joined output"; exit 1; fi

# The project's own checks and views, on the layout of release 1.2. Its abstracts are corrected as release 1.1's are.
$(eval $(call abstract_correction,$(ECO2_VIEWS),$(ECO2_PNR)))
ECO2_CHECK_VARS = CHECK_PNR=$(ECO2_PNR) CHECK_DIR=$(ECO2_DIR)/checks CHECK_DESIGN=$(ECO_DESIGN)
ECO2_VIEWS_VARS = $(ECO2_CHECK_VARS) VIEWS_PNR=$(ECO2_PNR) VIEWS_DIR=$(ECO2_VIEWS) \
	HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_RUN=$(ECO2_HANDOFF_RUN) HANDOFF_LIBERTY=$(ECO2_VIEWS)/corrected_%.lib

# The utilization check judges the first placement, which is release 1.1's, so it is left to release 1.1's checks.
eco2-checks: eco2-flow
	@$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) check-rules check-clock check-vt check-scan check-x

eco2-views: eco2-flow
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_VARS) views-rules pin-order
	@$(call pin_order_same,views/pin_order.csv,$(ECO2_VIEWS)/pin_order.csv)

eco2-views-commit: eco2-views
	cp $(ECO2_VIEWS)/rules.rpt views/rules_eco2.rpt

eco2-handoff: eco2-flow
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_VARS) handoff
	@$(call pin_order_same,views/pin_order.csv,$(ECO2_VIEWS)/pin_order.csv)

eco2-picture: $(ECO2_PNR)/final.png

endif
