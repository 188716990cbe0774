name,figure,value
cressida_rce,bench_cycles,68666
cressida_rce,bench_flush_cycles,15081
cressida_rce,bench_hit_latency_cycles,5
cressida_rce,bench_host_stall_cycles,802
cressida_rce,bench_lookup_rate,1
cressida_rce,bench_mix_end_ns,45970
cressida_rce,bench_mix_start_ns,24654
cressida_rce,bench_read_bytes_per_cycle,31.88
cressida_rce,bench_read_latency_cycles,4
cressida_rce,bench_write_bytes_per_cycle,31.83
cressida_rce,bench_write_latency_cycles,4
cressida_rce,cell_area_um2,8770.74
cressida_rce,core_area_um2,42867.9
cressida_rce,die_area_um2,44693.5
cressida_rce,excepted_endpoints,1155
cressida_rce,exceptions,20
cressida_rce,hold_slack_ns,0.013098
cressida_rce,max_delays_ns,1
cressida_rce,period_ns,1
cressida_rce,power_mw,45.5995
cressida_rce,setup_slack_ns,0.032936
cressida_rce,synth_cells,37998
cressida_rce,timed_endpoints,61630
cressida_rce,wire_length_um,580395
