# Views for the controller top

# make handoff gathers the routed block and its views for chip integration under build/handoff, with a manifest,
# once the timing abstract agrees with the flat timing at every corner and the rule checker counts zero on the
# routed DEF and the LEF abstract. make handoff-refused passes only if those checks refuse their bad inputs.
# make views-commit copies the pin order and the rule report over their committed copies in views/.

VIEWS_DIR ?= build/views
VIEWS_PNR ?= $(if $(PNR_DIR),$(PNR_DIR),build/flow/pnr)
VIEWS_BAD_DEF := tests/cases/pin_order_no_pins.def
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF

# The Liberty of each corner that the abstract check reads and the hand-off takes, % standing for the corner.
HANDOFF_LIBERTY ?= $(VIEWS_PNR)/6_final_%.lib
handoff_liberty = $(subst %,$(1),$(HANDOFF_LIBERTY))

# The run of record, named in the pin order and the rule report, so that the built files equal the committed ones.
HANDOFF_RUN ?= 16_signoff_record

# Largest difference between the timing abstract and the flat timing at a port, in ps, 0.5% of the core period.
# Reading the abstract's output tables between their load points and rounding their figures cost under 1 ps. Inputs
# are read on the tables' first point, at no slew, and agree to 0.01 ps or lie up to 1.6 ps on the safe side, but
# where a path runs through an arc from one output pin of a cell to another (CON to SN of the full adder). The
# timing model writer does not follow such an arc and the flat timing does, so the abstract's setup at
# west_req_valid and west_rsp_ready is optimistic, by 2 ps in the views of release 1.0 at the slow corner. Those
# views stay as built, within this tolerance. The slow corner's view differs from the fast corner's flat timing by
# up to 332 ps.
ABSTRACT_TOLERANCE_PS ?= 5.0

.PHONY: handoff handoff-refused pin-order pin-order-refused views-rules views-abstract views-commit

pin-order: $(VIEWS_DIR)/pin_order.csv
views-rules: $(VIEWS_DIR)/rules.rpt
views-abstract: $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/abstract_$(corner).rpt)

$(VIEWS_DIR):
	mkdir -p $@

# The run's name is a file of its own, rewritten only when it changes, so that the files that name it follow.
$(VIEWS_DIR)/run.txt: FORCE | $(VIEWS_DIR)
	@echo "$(HANDOFF_RUN)" | cmp -s - $@ || echo "$(HANDOFF_RUN)" > $@

# edge, layer and position of every pin, ordered along each edge
$(VIEWS_DIR)/pin_order.csv: $(VIEWS_PNR)/6_final.def scripts/pin_order.py $(VIEWS_DIR)/run.txt | $(VIEWS_DIR)
	python3 scripts/pin_order.py --def $< --run $(HANDOFF_RUN) --out $@.new
	mv $@.new $@

# The generator must end with exit 1 on a DEF that has no pins, not write a table or crash otherwise.
pin-order-refused: $(VIEWS_BAD_DEF) scripts/pin_order.py | $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/pin_order_bad.csv
	@status=0; python3 scripts/pin_order.py --def $(VIEWS_BAD_DEF) --out $(VIEWS_DIR)/pin_order_bad.csv \
		> $(VIEWS_DIR)/pin_order_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && [ ! -e $(VIEWS_DIR)/pin_order_bad.csv ]; then \
		echo "pin_order: refused a DEF without pins as it should be"; \
	else \
		cat $(VIEWS_DIR)/pin_order_bad.log; \
		echo "pin_order: ended with $$status on a DEF without pins, not with its failing verdict"; exit 1; \
	fi

# The scan shift mode's constraints, written beside the functional ones by the final layout step.
$(VIEWS_PNR)/6_final_shift.sdc: $(VIEWS_PNR)/6_final.odb
	@test -f $@ || (echo "$@ is missing; remove $(VIEWS_PNR)/6_final.stamp to finish again"; exit 1)

# the three rule counts on the routed DEF and the reserved track count on the LEF abstract
$(VIEWS_DIR)/rules.rpt: $(VIEWS_PNR)/6_final.def $(VIEWS_PNR)/6_final.lef scripts/check_rules.py $(VIEWS_DIR)/run.txt | $(VIEWS_DIR)
	@echo "rule counts on the routed DEF and the LEF abstract, log in $(VIEWS_DIR)/rules.log"
	@$(CHECK_PYTHON) scripts/check_rules.py $(CHECK_LEF_ARGS) --def $< --abstract $(VIEWS_PNR)/6_final.lef \
		--run $(HANDOFF_RUN) --report $@.new > $(VIEWS_DIR)/rules.log 2>&1 || (grep -v "^\[INFO" $(VIEWS_DIR)/rules.log; exit 1)
	@mv $@.new $@
	@grep -E "^RULES" $@

# Flat timing at every port of the routed block, one corner a session, with that corner's parasitics and the
# functional constraints without drivers.
$(VIEWS_DIR)/port_timing_%.txt: $(VIEWS_PNR)/6_final.def $(VIEWS_PNR)/6_final_%.spef constraints/func.sdc scripts/port_timing.tcl | $(VIEWS_DIR)
	@echo "flat port timing at $*, log in $(VIEWS_DIR)/port_timing_$*.log"
	@PORT_TIMING_CORNER=$* PORT_TIMING_LIBS="$(call check_libs,$*)" PORT_TIMING_LEFS="$(CHECK_LEFS)" \
		PORT_TIMING_DEF=$< PORT_TIMING_SPEF=$(VIEWS_PNR)/6_final_$*.spef PORT_TIMING_SDC=constraints/func.sdc \
		PORT_TIMING_OUT=$@.new $(LAYOUT_COMMAND) scripts/port_timing.tcl > $(VIEWS_DIR)/port_timing_$*.log 2>&1 \
		|| (grep -E "port_timing|ERROR|Error" $(VIEWS_DIR)/port_timing_$*.log | tail -20; exit 1)
	@mv $@.new $@

# the timing abstract of each corner against the flat timing of that corner
$(VIEWS_DIR)/abstract_%.rpt: $(HANDOFF_LIBERTY) $(VIEWS_DIR)/port_timing_%.txt scripts/compare_abstract.py
	@python3 scripts/compare_abstract.py --liberty $< --flat $(VIEWS_DIR)/port_timing_$*.txt \
		--tolerance $(ABSTRACT_TOLERANCE_PS) --report $@.new > $(VIEWS_DIR)/abstract_$*.log 2>&1 \
		|| (cat $(VIEWS_DIR)/abstract_$*.log; exit 1)
	@mv $@.new $@
	@sed -n '1,/^faults/p' $@

# The hand-off's functional constraints must be the committed functional mode as read after the clock tree. The timer
# reads each on the routed block and writes it back, and the two are compared.
mode_sdc = MODE_SDC_LIBS="$(call check_libs,SS) $(call check_libs,FF)" MODE_SDC_LEFS="$(CHECK_LEFS)" MODE_SDC_DEF=$(VIEWS_PNR)/6_final.def \
	MODE_SDC_IN=$(1) MODE_SDC_OUT=$(2).new MODE_SDC_PROPAGATE=$(3) $(CHECK_TIMER) scripts/write_mode_sdc.tcl > $(2).log 2>&1 \
	|| (grep -E "write_mode_sdc|ERROR|Error" $(2).log | tail -5; exit 1); mv $(2).new $(2)

$(VIEWS_DIR)/func_committed.sdc: constraints/func.sdc $(VIEWS_PNR)/6_final.def scripts/write_mode_sdc.tcl | $(VIEWS_DIR)
	@$(call mode_sdc,$<,$@,1)

$(VIEWS_DIR)/func_handoff.sdc: $(VIEWS_PNR)/6_final.sdc $(VIEWS_PNR)/6_final.def scripts/write_mode_sdc.tcl | $(VIEWS_DIR)
	@$(call mode_sdc,$<,$@,0)

$(VIEWS_DIR)/func_sdc.rpt: $(VIEWS_DIR)/func_committed.sdc $(VIEWS_DIR)/func_handoff.sdc scripts/same_sdc.py
	@python3 scripts/same_sdc.py --reference $< --candidate $(word 2,$^) --report $@.new
	@mv $@.new $@

# The folder for chip integration: copies of the final views under the block's name, and a manifest that lists
# each file with its size and checksum. The functional constraints are copied only once they equal the committed
# mode.
HANDOFF_FILES := \
	$(VIEWS_PNR)/6_final.odb:cressida_rce.odb \
	$(VIEWS_PNR)/6_final.gds:cressida_rce.gds \
	$(VIEWS_PNR)/6_final.def:cressida_rce.def \
	$(VIEWS_PNR)/6_final.lef:cressida_rce.lef \
	$(VIEWS_PNR)/6_final.v:cressida_rce.v \
	$(VIEWS_PNR)/6_final.sdc:cressida_rce_func.sdc \
	$(VIEWS_DIR)/func_sdc.rpt:func_sdc.rpt \
	$(VIEWS_PNR)/6_final_shift.sdc:cressida_rce_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner)):cressida_rce_$(corner).lib \
		$(VIEWS_PNR)/6_final_$(corner).spef:cressida_rce_$(corner).spef \
		$(VIEWS_DIR)/abstract_$(corner).rpt:abstract_$(corner).rpt) \
	$(VIEWS_PNR)/scan_chains.txt:scan_chains.txt \
	$(VIEWS_DIR)/pin_order.csv:pin_order.csv \
	$(VIEWS_DIR)/rules.rpt:rules.rpt
handoff_source = $(firstword $(subst :, ,$(1)))
handoff_target = $(HANDOFF_DIR)/$(lastword $(subst :, ,$(1)))

$(HANDOFF_DIR):
	mkdir -p $@

define handoff_copy
$(call handoff_target,$(1)): $(call handoff_source,$(1)) | $(HANDOFF_DIR)
	cp -p $$< $$@
endef
$(foreach file,$(HANDOFF_FILES),$(eval $(call handoff_copy,$(file))))
$(HANDOFF_DIR)/cressida_rce_func.sdc: $(VIEWS_DIR)/func_sdc.rpt

$(HANDOFF_DIR)/manifest.txt: $(foreach file,$(HANDOFF_FILES),$(call handoff_target,$(file))) scripts/handoff_manifest.py $(VIEWS_DIR)/run.txt
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
		$(foreach file,$(HANDOFF_FILES),--file $(call handoff_source,$(file)):$(lastword $(subst :, ,$(file)))) > $@.new
	mv $@.new $@

handoff: $(HANDOFF_DIR)/manifest.txt
	@cat $<

# The sign-off holds the committed pin order and rule report to the ones built here, so it needs the hand-off first.
signoff: handoff

# Copy the built pin order and rule report over the committed ones, after a change that moves them.
views-commit: $(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/rules.rpt
	cp $(VIEWS_DIR)/pin_order.csv views/pin_order.csv
	cp $(VIEWS_DIR)/rules.rpt views/rules.rpt

# Each check on a bad input must end with its failing verdict (exit 1): the slow corner's abstract against the fast
# corner's flat timing, and the rule checker on an abstract with shapes on and beside reserved tracks.
handoff-refused: $(VIEWS_PNR)/6_final_SS.lib $(VIEWS_DIR)/port_timing_FF.txt scripts/compare_abstract.py scripts/check_rules.py | $(CHECK_DIR)/cases
	@$(call refused,python3 scripts/compare_abstract.py --liberty $(VIEWS_PNR)/6_final_SS.lib \
		--flat $(VIEWS_DIR)/port_timing_FF.txt --tolerance $(ABSTRACT_TOLERANCE_PS),abstract_corner)
	@$(MAKE) --no-print-directory handoff-sdc-refused
	python3 tests/cases/rules_layout.py $(CHECK_DIR)/cases
	@$(CHECK_PYTHON) scripts/check_rules.py $(CHECK_LEF_ARGS) --def $(CHECK_DIR)/cases/rules_good.def \
		--abstract $(CHECK_DIR)/cases/rules_good.lef --clock core_clk > $(CHECK_DIR)/cases/abstract_good.log 2>&1 \
		|| (tail -5 $(CHECK_DIR)/cases/abstract_good.log; echo "abstract_good: the rule checker refused a good abstract"; exit 1)
	@echo "abstract_good: passed as it should"
	@$(call refused,$(CHECK_PYTHON) scripts/check_rules.py $(CHECK_LEF_ARGS) --def $(CHECK_DIR)/cases/rules_good.def \
		--abstract $(CHECK_DIR)/cases/rules_bad.lef --clock core_clk,abstract_rules)
	@grep -E "^RULES" $(CHECK_DIR)/cases/abstract_rules.log

# The constraint comparison must refuse functional constraints whose scan enable is free, as the repairs read them.
.PHONY: handoff-sdc-refused
handoff-sdc-refused: $(VIEWS_DIR)/func_committed.sdc $(VIEWS_PNR)/6_final.sdc scripts/write_mode_sdc.tcl scripts/same_sdc.py | $(CHECK_DIR)/cases
	@sed '/^set_case_analysis 0 .*scan_en/d' $(VIEWS_PNR)/6_final.sdc > $(CHECK_DIR)/cases/func_scan_free.sdc
	@echo 'set_false_path -setup -from [get_ports {scan_en}]' >> $(CHECK_DIR)/cases/func_scan_free.sdc
	@$(call mode_sdc,$(CHECK_DIR)/cases/func_scan_free.sdc,$(CHECK_DIR)/cases/func_scan_free_read.sdc,0)
	@$(call refused,python3 scripts/same_sdc.py --reference $(VIEWS_DIR)/func_committed.sdc \
		--candidate $(CHECK_DIR)/cases/func_scan_free_read.sdc --report $(CHECK_DIR)/cases/func_scan_free.rpt,handoff_sdc)
