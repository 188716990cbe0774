name,figure,value
cressida_rce,bench_cycles,62958
cressida_rce,bench_hit_latency_cycles,5
cressida_rce,bench_lookup_rate,1
cressida_rce,bench_mix_end_ns,42334
cressida_rce,bench_mix_start_ns,24320
cressida_rce,bench_read_bytes_per_cycle,31.86
cressida_rce,bench_read_latency_cycles,4
cressida_rce,bench_write_bytes_per_cycle,31.87
cressida_rce,bench_write_latency_cycles,4
cressida_rce,cell_area_um2,8768.85
cressida_rce,core_area_um2,42867.9
cressida_rce,die_area_um2,44693.5
cressida_rce,excepted_endpoints,1155
cressida_rce,exceptions,20
cressida_rce,hold_slack_ns,0.011768
cressida_rce,max_delays_ns,1
cressida_rce,period_ns,1
cressida_rce,power_mw,45.7493
cressida_rce,setup_slack_ns,0.047099
cressida_rce,synth_cells,38177
cressida_rce,timed_endpoints,61590
cressida_rce,wire_length_um,583276
