# Cressida-RCE build

include tools/tools.mk
include flow/flow.mk
-include tools/equiv.mk
include scripts/checks.mk
include scripts/random_start.mk
include scripts/views.mk
include model/model.mk
include scripts/seeds.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include release2/release2.mk
include release2/release21.mk

SIGNOFF_CONFIG := signoff/cressida_rce.toml
ECO_SIGNOFF_CONFIG := signoff/cressida_rce_eco1.toml
ECO2_SIGNOFF_CONFIG := signoff/cressida_rce_eco2.toml
ECO3_SIGNOFF_CONFIG := signoff/cressida_rce_eco3.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff

.PHONY: all ci ci-function ci-eco-function ci-eco3-function ci-r21-function ci-r21-flow ci-r21-equiv ci-early signoff \
	release signoff-spares release-spares clean

all: flow-handoff

# Checks of every landing: sources, bench, mutants and coverage of each release's copy, the bench from random values,
# and release 2.1's flow through placement with its floorplan checks, equivalence and constraints. Release 2.0's copy
# holds release 1.3's RTL and bench, so the function checks of release 1.3 serve it.
ci: ci-function ci-eco-function ci-eco3-function ci-r21-function check-random-start ci-r21-flow ci-r21-equiv ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# the function checks of release 1.1 on the patched copy
ci-eco-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco1_function

# the function checks of release 1.3, whose RTL and bench differ from release 1.1's by the fix of STATUS; release
# 1.2 has release 1.1's RTL and bench
ci-eco3-function: eco3-source
	signoff run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco3_function

# the function checks of release 2.1's own copy
ci-r21-function: r21-source
	signoff run $(R21_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/r21_function

ci-r21-flow: r21-check r21-refused

ci-r21-equiv: r21-equiv-place

ci-early: r21-check
	signoff run $(R21_SIGNOFF_CONFIG) --early $(R21_DIR)/flow/pnr/2_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/r21_early

# The whole sign-off of both releases, each on its routed block with the project's own checks and views: release
# 1.0 with its own configuration, then release 1.1 (the patched copy) with the ECO's. SIGNOFF_FLAGS=--record renews
# the record of release 1.1 in runs/signoff.csv. Both run even if the first fails.
SIGNOFF_FLAGS ?=
signoff: flow-handoff checks eco-checks eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# the whole sign-off of both releases with the release bars, on the same builds and views as make signoff
release: flow-handoff checks handoff eco-checks eco-handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_eco1 || status=1; \
	exit $$status

# The whole sign-off of releases 1.2 and 1.3, each on its routed block with the project's own checks and views.
# Together with releases 1.0 and 1.1 the sign-offs pass three hours, so these two have targets of their own.
# SIGNOFF_FLAGS=--record renews their records in runs/signoff.csv. Both run even if the first fails.
signoff-spares: eco2-checks eco2-views eco2-spare-report eco3-edits eco3-checks eco3-views
	@status=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco2 || status=1; \
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco3 || status=1; \
	exit $$status

# the same with the sign-off's release bars and both hand-offs
release-spares: eco2-checks eco2-handoff eco2-spare-report eco3-edits eco3-checks eco3-handoff
	@status=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_eco2 || status=1; \
	signoff run $(ECO3_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_eco3 || status=1; \
	exit $$status

clean:
	rm -rf build/*
