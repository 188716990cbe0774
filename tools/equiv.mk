# Equivalence of the placed netlist and the RTL

# make equiv proves the last netlist of the flow through placement equal to the RTL. make equiv-refused runs the
# same check on a copy with the inputs of one gate swapped, from tests/cases, and passes only if it is refused.

ifndef EQUIV_COMMAND
include tools/tools.mk
endif
ifndef FLOW_TOP
include flow/flow.mk
endif

EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(PNR_DIR)/2_place.v
EQUIV_STAGES ?= $(SYN_DIR)/stages
EQUIV_BUDGET_S ?= 600
EQUIV_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner libraries of every flavor that placement may use, macros last.
EQUIV_MACRO_LIBS := $(EQUIV_KIT)/fakeram_256x128.lib $(EQUIV_KIT)/fakeram7_256x32.lib
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_KIT)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(EQUIV_MACRO_LIBS)

# The scan chains are stitched after synthesis, so the RTL ties the scan outputs low. They are taken off both
# designs, and scan enable and test mode are held low, which proves the functional mode alone.
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CONSTANTS := scan_en=0 test_mode=0

# Tap cells have no function and no Liberty view.
EQUIV_IGNORED_CELLS := TAPCELL_ASAP7_75t_R

EQUIV_REFERENCE := $(EQUIV_DIR)/reference/reference.v

# job layout: netlist, working folder
equiv_job = python3 tools/equiv/job.py --design $(FLOW_DESIGN) --reference $(EQUIV_REFERENCE) --netlist $(1) \
	--stages $(EQUIV_STAGES) --sources $(SYN_DIR)/synth.stamp --sources $(EQUIV_DIR)/reference/sources.stamp \
	--work $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	$(addprefix --constant ,$(EQUIV_CONSTANTS)) $(addprefix --ignore-cell ,$(EQUIV_IGNORED_CELLS)) \
	--budget $(EQUIV_BUDGET_S) --threads $(FLOW_THREADS)

# The tool refuses a path through a symbolic link, so it runs in the resolved working folder, and its inputs lie in
# in/ below that. Exit 0 alone is a proof.
equiv_run = cd $$(realpath $(1)) && $(EQUIV_COMMAND) job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h -E "Found difference for|Verdict:" eqcheck.out | sed "s/.*\[eqcheck\] //"; exit $$status

.PHONY: equiv equiv-refused

$(EQUIV_DIR)/reference $(EQUIV_DIR)/run $(EQUIV_DIR)/refused:
	mkdir -p $@

# The reference reruns when the RTL changes in content. Its stamp and that of synthesis must agree on every source.
$(EQUIV_DIR)/reference/sources.stamp: FORCE | $(EQUIV_DIR)/reference
	@$(FLOW_STAMP) $@ $(FLOW_DESIGN) $(FLOW_RTL)

# The reference is the RTL as read, flat, in word-level cells, without the removed ports.
$(EQUIV_REFERENCE): $(EQUIV_DIR)/reference/sources.stamp tools/equiv.mk
	@echo "reference, log in $(EQUIV_DIR)/reference/reference.log"
	@$(SYNTH_TOOL) ref --top $(FLOW_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		$(addprefix -I ,$(FLOW_INCLUDES)) --threads $(FLOW_THREADS) --findings $@.findings -o $@ $(FLOW_RTL) \
		> $(EQUIV_DIR)/reference/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference/reference.log; rm -f $@; exit 1)

equiv: $(EQUIV_NETLIST) $(FLOW_NETLIST) $(EQUIV_REFERENCE) tools/equiv/job.py | $(EQUIV_DIR)/run
	@$(call equiv_job,$(EQUIV_NETLIST),$(EQUIV_DIR)/run)
	@echo "equivalence of $(EQUIV_NETLIST) and the RTL, log in $(EQUIV_DIR)/run/eqcheck.log"
	@start=$$(date +%s); ($(call equiv_run,$(EQUIV_DIR)/run)); status=$$?; \
		echo "equivalence took $$(( $$(date +%s) - start )) s, exit $$status"; \
		if [ $$status -ne 0 ]; then echo "equivalence FAILED: exit $$status is no proof"; exit 1; fi

# Exit 1 (not equivalent) is the refusal expected here; any other exit fails.
equiv-refused: $(EQUIV_NETLIST) $(FLOW_NETLIST) $(EQUIV_REFERENCE) tools/equiv/job.py tests/cases/swap_gate_inputs.py | $(EQUIV_DIR)/refused
	@python3 tests/cases/swap_gate_inputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/refused/swapped.v \
		$(addprefix --ignore-port ,$(EQUIV_REMOVED_PORTS))
	@$(call equiv_job,$(EQUIV_DIR)/refused/swapped.v,$(EQUIV_DIR)/refused)
	@echo "equivalence of the swapped copy and the RTL, log in $(EQUIV_DIR)/refused/eqcheck.log"
	@($(call equiv_run,$(EQUIV_DIR)/refused)); status=$$?; \
		if [ $$status -ne 1 ]; then echo "equivalence did not refuse the swapped copy: exit $$status"; exit 1; fi; \
		echo "equivalence refused the swapped copy"

# Register-by-register comparison of two netlists, for a patch of the layout: give --golden, --candidate, --work and
# --points. Exit 0 is a proof, 1 a difference whose points are listed, any other no answer.
EQUIV_PAIR = python3 tools/equiv/pair.py --command "$(EQUIV_COMMAND)" --top $(FLOW_TOP) --clock core_clk --clock ring_clk \
	$(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	$(addprefix --constant ,$(EQUIV_CONSTANTS)) $(addprefix --ignore-cell ,$(EQUIV_IGNORED_CELLS)) --threads $(FLOW_THREADS)
