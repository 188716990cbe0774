# Bench runs over many seeds

# make seeds runs each randomized test of the bench with every seed of SEEDS_LIST, outside CI.

SEEDS_DIR ?= build/seeds
SEEDS_DESIGN ?= design.json
SEEDS_TESTS ?= workload relocate pool ordering stalls reset_core reset_ring relocate,traffic_flush pool,traffic_flush
SEEDS_LIST ?= 1-20
SEEDS_JOBS ?= 4
SEEDS_MODELS := sim/fakeram_256x128.sv sim/fakeram7_256x32.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: seeds

seeds:
	python3 scripts/bench_seeds.py --design $(SEEDS_DESIGN) --folder $(SEEDS_DIR) --tests "$(SEEDS_TESTS)" \
		--seeds "$(SEEDS_LIST)" --jobs $(SEEDS_JOBS) $(SEEDS_MODELS)
