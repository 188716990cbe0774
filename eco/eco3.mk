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
