# Cressida-RCE, level cressida_rce: the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the planned size: about 38,200 cells at synthesis with LOCK_ENTRIES 48,
# the largest depth allowed (the first estimate was 48,000)
cells = 76400

[timing]
# crossings between ring_clk and core_clk, and the reset inputs
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by edge and mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["east_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drivers and loads by edge
[[timing.port]]
name = ["west_*", "core_clk", "core_rst_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["east_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_*", "scan_*", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# full-rate macro power for analysis, an estimate
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.5 }

# throughput and latency from the workload run
[[goal]]
figure = "bench_lookup_rate"
min = 0.95

[[goal]]
figure = "bench_write_bytes_per_cycle"
min = 30.0

[[goal]]
figure = "bench_read_bytes_per_cycle"
min = 30.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_write_latency_cycles"
max = 4

[[goal]]
figure = "bench_read_latency_cycles"
max = 4

# outline at RTL freeze: 183.924 x 243.000 um die, core 179.604 x 238.680 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 44700
