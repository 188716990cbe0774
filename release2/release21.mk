# Release 2.1: release 2.0 with two RTL fixes, laid out again by release 2.0's flow

# Release 2.1's copy takes release 2.0's patches and then its own: a finished job's source frame waits for the host
# reads queued ahead of it, a flush start waits for a step admitted at its own edge, and the bench gains a case for
# each. Every release 2.0 target serves release 2.1 with the variables below, so make r21-flow is make r2-flow into
# build/r21, with a stage after the detailed route that mends the last route faults.
R21_DIR := build/r21
R21_PATCHES ?= $(ECO3_PATCHES) eco/frame_reuse.patch eco/flush_restart.patch eco/reuse_bench.patch
R21_SIGNOFF_CONFIG := signoff/cressida_rce_r21.toml
R21_HANDOFF_RUN ?= 32_r21_signoff_record
R21_VARS = R2_DIR=$(R21_DIR) R2_PATCHES="$(R21_PATCHES)" R2_NAME=r21 R2_HANDOFF_RUN=$(R21_HANDOFF_RUN) \
	R2_ROUTE_FIX=release2/route_fix.tcl \
	R2_SIGNOFF_CONFIG=$(R21_SIGNOFF_CONFIG) R2_SEEDS_TESTS="flush_writes miss_reads reuse_reads flush_restart"
R21 = $(MAKE) --no-print-directory $(R21_VARS)

R21_TARGETS := source synth floorplan place groute flow check refused pins-refused seeds checks checks-refused views \
	views-commit handoff equiv equiv-place abstract pin-order pin-order-refused spare-report spare-report-refused picture
.PHONY: $(addprefix r21-,$(R21_TARGETS)) signoff-r21 release-r21

$(addprefix r21-,$(R21_TARGETS)): r21-%:
	@$(R21) r2-$*

# The whole sign-off of release 2.1 on its routed block with the project's own checks and views. The frozen table
# compares it with release 2.0's layout, which is built first. SIGNOFF_FLAGS=--record renews its record in
# runs/signoff.csv.
signoff-r21: r2-flow r21-checks r21-views r21-spare-report
	signoff run $(R21_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r21

# the same with the sign-off's release bars and the hand-off
release-r21: r2-flow r21-checks r21-handoff r21-spare-report
	signoff run $(R21_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_r21
