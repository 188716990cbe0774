# Release 1.1: a functional ECO on the routed database of release 1.0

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

# every randomized bench run with every seed, on the patched copy
eco-seeds: eco-source
	$(MAKE) seeds SEEDS_DESIGN=$(ECO_DESIGN) SEEDS_DIR=$(ECO_DIR)/seeds
