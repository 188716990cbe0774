# Own checks of the layout and netlist

# make checks runs every check on the routed design; make checks-refused runs each on its bad input from
# tests/cases and passes only if each check refuses it. The simulator's command lines come from tools/tools.mk.

ifndef SIM_COMMAND
include tools/tools.mk
endif

CHECK_DIR ?= build/checks
CHECK_PNR ?= $(if $(PNR_DIR),$(PNR_DIR),build/flow/pnr)
CHECK_DESIGN ?= design.json
CHECK_PLACED_DEF ?= $(CHECK_PNR)/2_place.def
CHECK_UTILIZATION_TARGET ?= 0.52
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_MODELS := $(CHECK_KIT)/verilog/stdcell
CHECK_TIMER = $(LAYOUT_COMMAND)
CHECK_PYTHON := openroad -python -exit
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(CHECK_KIT)/lef/fakeram_256x128.lef $(CHECK_KIT)/lef/fakeram7_256x32.lef
CHECK_LEF_ARGS := $(addprefix --lef ,$(CHECK_LEFS))
CHECK_MACRO_LIBS := $(CHECK_KIT)/lib/NLDM/fakeram_256x128.lib $(CHECK_KIT)/lib/NLDM/fakeram7_256x32.lib
CHECK_MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram7_256x32.sv
CHECK_CELL_MODELS := $(addprefix $(CHECK_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')

# Liberty of one corner, every flavor, macros at their typical view.
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(CHECK_MACRO_LIBS)

# The simulator's command lines for a bench on RTL and on a netlist, with {top} and {files} to fill in.
CHECK_SIM_RTL = $(if $(SIM_RTL_RUN),$(SIM_RTL_RUN),$(error tools/tools.mk defines no SIM_RTL_RUN))
CHECK_SIM_NETLIST = $(if $(SIM_NETLIST_RUN),$(SIM_NETLIST_RUN),$(error tools/tools.mk defines no SIM_NETLIST_RUN))

.PHONY: checks check-rules check-clock check-vt check-utilization check-scan check-x checks-refused

checks: check-rules check-clock check-vt check-utilization check-scan check-x

$(CHECK_DIR) $(CHECK_DIR)/cases:
	mkdir -p $@

# shapes on reserved tracks, unpadded pin-dense instances, trunk wire off M6 and M7
check-rules: $(CHECK_PNR)/6_final.def scripts/check_rules.py | $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/check_rules.py $(CHECK_LEF_ARGS) --def $< --report $(CHECK_DIR)/rules.rpt \
		> $(CHECK_DIR)/rules.log 2>&1 || (grep -v "^\[INFO" $(CHECK_DIR)/rules.log; exit 1)
	grep -E "^RULES" $(CHECK_DIR)/rules.log

# mean insertion to the port registers and skew, one corner a session
check-clock: $(foreach corner,SS TT FF,$(CHECK_DIR)/clock_$(corner).rpt)
$(CHECK_DIR)/clock_%.rpt: $(CHECK_PNR)/6_final.def $(CHECK_PNR)/6_final_%.spef scripts/clock_report.tcl flow/port_registers.tcl | $(CHECK_DIR)
	@echo "clock report at $*"
	@CLOCK_REPORT_CORNER=$* CLOCK_REPORT_LIBS="$(call check_libs,$*)" CLOCK_REPORT_LEFS="$(CHECK_LEFS)" \
		CLOCK_REPORT_DEF=$< CLOCK_REPORT_SPEF=$(CHECK_PNR)/6_final_$*.spef CLOCK_REPORT_SDC=constraints/func.sdc \
		CLOCK_REPORT_OUT=$@.new $(CHECK_TIMER) scripts/clock_report.tcl > $(CHECK_DIR)/clock_$*.log 2>&1 \
		|| (grep -E "^(core_clk|ring_clk|FAIL|CLOCK_REPORT|clock_report)" $(CHECK_DIR)/clock_$*.log; exit 1)
	mv $@.new $@
	cat $@

# SLVT share of the logic instances
check-vt: $(CHECK_PNR)/6_final.def scripts/vt_mix.py | $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/vt_mix.py $(CHECK_LEF_ARGS) --def $< --report $(CHECK_DIR)/vt_mix.rpt \
		> $(CHECK_DIR)/vt_mix.log 2>&1 || (grep -v "^\[INFO" $(CHECK_DIR)/vt_mix.log; exit 1)
	cat $(CHECK_DIR)/vt_mix.rpt

# utilization of the placed core
check-utilization: $(CHECK_PLACED_DEF) scripts/utilization.py | $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/utilization.py $(CHECK_LEF_ARGS) --def $< --target $(CHECK_UTILIZATION_TARGET) --report $(CHECK_DIR)/utilization.rpt \
		> $(CHECK_DIR)/utilization.log 2>&1 || (grep -v "^\[INFO" $(CHECK_DIR)/utilization.log; exit 1)
	cat $(CHECK_DIR)/utilization.rpt

# a pattern through every scan chain of the final netlist
check-scan: $(CHECK_PNR)/6_final.v $(CHECK_PNR)/scan_chains.txt scripts/scan_shift.py | $(CHECK_DIR)
	python3 scripts/scan_shift.py --simulator "$(CHECK_SIM_NETLIST)" --chains $(CHECK_PNR)/scan_chains.txt \
		--ports rtl/cressida_rce.sv --folder $(CHECK_DIR)/scan --kit_models $(CHECK_CELL_MODELS) $(CHECK_MODELS)/empty.v \
		-- $< $(CHECK_MACRO_MODELS)

# no control output unknown after reset, on the RTL
check-x: scripts/x_check.py | $(CHECK_DIR)
	python3 scripts/x_check.py --simulator "$(CHECK_SIM_RTL)" --ports rtl/cressida_rce.sv --folder $(CHECK_DIR)/x \
		$(CHECK_RTL) $(CHECK_MACRO_MODELS) $(CHECK_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Each check on a bad input from tests/cases must end with its failing verdict (exit 1), not pass or crash.
refused = status=0; $(1) > $(CHECK_DIR)/cases/$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2): refused as it should be"; else tail -5 $(CHECK_DIR)/cases/$(2).log; \
	echo "$(2): ended with $$status on its bad input, not with its failing verdict"; exit 1; fi

checks-refused: $(CHECK_PNR)/6_final.def $(CHECK_PNR)/6_final.v $(CHECK_PNR)/2_place.def | $(CHECK_DIR)/cases
	python3 tests/cases/rules_layout.py $(CHECK_DIR)/cases
	@$(call refused,$(CHECK_PYTHON) scripts/check_rules.py $(CHECK_LEF_ARGS) --def $(CHECK_DIR)/cases/rules_bad.def --clock core_clk,rules)
	@$(call refused,$(CHECK_PYTHON) scripts/utilization.py $(CHECK_LEF_ARGS) --def $(CHECK_DIR)/cases/rules_good.def,utilization)
	python3 tests/cases/slvt_swap.py $(CHECK_PNR)/6_final.def $(CHECK_DIR)/cases/slvt.def
	@$(call refused,$(CHECK_PYTHON) scripts/vt_mix.py $(CHECK_LEF_ARGS) --def $(CHECK_DIR)/cases/slvt.def,vt_mix)
	@$(call refused,CLOCK_REPORT_CORNER=SS CLOCK_REPORT_LIBS="$(call check_libs,SS)" CLOCK_REPORT_LEFS="$(CHECK_LEFS)" \
		CLOCK_REPORT_DEF=$(CHECK_PNR)/2_place.def CLOCK_REPORT_SPEF=none CLOCK_REPORT_RC=$(CHECK_KIT)/setRC.tcl \
		CLOCK_REPORT_SDC=constraints/func.sdc CLOCK_REPORT_OUT=$(CHECK_DIR)/cases/clock.rpt \
		$(CHECK_TIMER) scripts/clock_report.tcl,clock_report)
	python3 tests/cases/scan_break.py $(CHECK_PNR)/6_final.v $(CHECK_PNR)/scan_chains.txt $(CHECK_DIR)/cases/scan_broken.v
	@$(call refused,python3 scripts/scan_shift.py --simulator "$(CHECK_SIM_NETLIST)" --chains $(CHECK_PNR)/scan_chains.txt \
		--ports rtl/cressida_rce.sv --folder $(CHECK_DIR)/cases/scan --kit_models $(CHECK_CELL_MODELS) $(CHECK_MODELS)/empty.v \
		-- $(CHECK_DIR)/cases/scan_broken.v $(CHECK_MACRO_MODELS),scan_shift)
	python3 tests/cases/x_check_no_reset.py $(CHECK_DIR)/cases/rtl $(CHECK_RTL) > $(CHECK_DIR)/cases/rtl.f
	@$(call refused,python3 scripts/x_check.py --simulator "$(CHECK_SIM_RTL)" --ports rtl/cressida_rce.sv \
		--folder $(CHECK_DIR)/cases/x $$(cat $(CHECK_DIR)/cases/rtl.f) $(CHECK_MACRO_MODELS) \
		$(CHECK_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v,x_check)
