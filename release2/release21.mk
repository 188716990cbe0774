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

# The lookup rate against the read beats of a burst (specification, section Throughput and latency). make
# r21-lookup-bursts builds release 2.1's copy with the probe of tests/probes into its own folder and runs the
# workload with seeds 20 to 23, each drawing 200 more bursts at the bench's read latency of 4 to 8 cycles and at 12;
# it passes when every burst of at most 320 read beats keeps a rate of 0.95. make r21-lookup-bursts-refused runs
# the same on a copy whose read room is 192 read beats and passes only if the judgement fails. Neither is part of
# the sign-off or CI.
LOOKUP_BURSTS ?= 200
LOOKUP_SEEDS ?= 20 21 22 23
LOOKUP_JOBS ?= 8
LOOKUP_TESTS := workload,bursts=$(LOOKUP_BURSTS),latency_min=4,latency_max=8 \
	workload,bursts=$(LOOKUP_BURSTS),latency_min=12,latency_max=12
# the copy with the probe and the bench runs, in folder $(1), with more patches $(2)
lookup_runs = python3 eco/source.py --out $(1)/src --design $(1)/design.json $(R21_PATCHES) \
		tests/probes/lookup_bursts.patch $(2) && \
	rm -rf $(1)/runs/logs && \
	python3 scripts/bench_seeds.py --design $(1)/design.json --folder $(1)/runs --tests "$(LOOKUP_TESTS)" \
		--seeds "$(LOOKUP_SEEDS)" --jobs $(LOOKUP_JOBS) $(SEEDS_MODELS) > $(1)/runs.log
lookup_judge = python3 scripts/lookup_bursts.py --logs $(1)/runs/logs \
	--runs $$(( $(words $(LOOKUP_TESTS)) * $(words $(LOOKUP_SEEDS)) )) --bursts $(LOOKUP_BURSTS)

.PHONY: r21-lookup-bursts r21-lookup-bursts-refused

r21-lookup-bursts:
	$(call lookup_runs,$(R21_DIR)_lookup,)
	$(call lookup_judge,$(R21_DIR)_lookup)

# The bench runs must pass, and the judgement must fail on a burst within the bound, not on a missing log.
r21-lookup-bursts-refused:
	$(call lookup_runs,$(R21_DIR)_lookup_refused,tests/cases/read_room_192.patch)
	@$(call lookup_judge,$(R21_DIR)_lookup_refused) > $(R21_DIR)_lookup_refused/judge.log; \
	status=$$?; cat $(R21_DIR)_lookup_refused/judge.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL: a burst" $(R21_DIR)_lookup_refused/judge.log && \
		! grep -q "ERROR" $(R21_DIR)_lookup_refused/judge.log; then \
		echo "lookup bursts: refused the read room of 192 read beats, as it must"; \
	else echo "lookup bursts: the judgement did not refuse the read room of 192 read beats"; exit 1; fi
