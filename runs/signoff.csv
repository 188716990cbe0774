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
cressida_rce_eco1,bench_cycles,57622
cressida_rce_eco1,bench_flush_cycles,0
cressida_rce_eco1,bench_flush_cycles_backpressure,6599
cressida_rce_eco1,bench_flush_cycles_host_hold,0
cressida_rce_eco1,bench_hit_latency_cycles,5
cressida_rce_eco1,bench_host_stall_cycles,314
cressida_rce_eco1,bench_host_stall_cycles_backpressure,388
cressida_rce_eco1,bench_host_stall_cycles_capacity,0
cressida_rce_eco1,bench_host_stall_cycles_clearing,0
cressida_rce_eco1,bench_host_stall_cycles_disabled,0
cressida_rce_eco1,bench_host_stall_cycles_host_hold,0
cressida_rce_eco1,bench_lookup_rate,1
cressida_rce_eco1,bench_mix_end_ns,38230
cressida_rce_eco1,bench_mix_start_ns,25394
cressida_rce_eco1,bench_read_bytes_per_cycle,31.85
cressida_rce_eco1,bench_read_latency_cycles,4
cressida_rce_eco1,bench_write_bytes_per_cycle,31.87
cressida_rce_eco1,bench_write_latency_cycles,4
cressida_rce_eco1,cell_area_um2,8929.67
cressida_rce_eco1,core_area_um2,42867.9
cressida_rce_eco1,die_area_um2,44693.5
cressida_rce_eco1,excepted_endpoints,1155
cressida_rce_eco1,exceptions,20
cressida_rce_eco1,hold_slack_ns,0.012101
cressida_rce_eco1,max_delays_ns,1
cressida_rce_eco1,period_ns,1
cressida_rce_eco1,power_mw,45.1851
cressida_rce_eco1,setup_slack_ns,0.007778
cressida_rce_eco1,synth_cells,38952
cressida_rce_eco1,timed_endpoints,61770
cressida_rce_eco1,wire_length_um,577278
cressida_rce_eco2,bench_cycles,57622
cressida_rce_eco2,bench_flush_cycles,0
cressida_rce_eco2,bench_flush_cycles_backpressure,6599
cressida_rce_eco2,bench_flush_cycles_host_hold,0
cressida_rce_eco2,bench_hit_latency_cycles,5
cressida_rce_eco2,bench_host_stall_cycles,314
cressida_rce_eco2,bench_host_stall_cycles_backpressure,388
cressida_rce_eco2,bench_host_stall_cycles_capacity,0
cressida_rce_eco2,bench_host_stall_cycles_clearing,0
cressida_rce_eco2,bench_host_stall_cycles_disabled,0
cressida_rce_eco2,bench_host_stall_cycles_host_hold,0
cressida_rce_eco2,bench_lookup_rate,1
cressida_rce_eco2,bench_mix_end_ns,38230
cressida_rce_eco2,bench_mix_start_ns,25394
cressida_rce_eco2,bench_read_bytes_per_cycle,31.85
cressida_rce_eco2,bench_read_latency_cycles,4
cressida_rce_eco2,bench_write_bytes_per_cycle,31.87
cressida_rce_eco2,bench_write_latency_cycles,4
cressida_rce_eco2,cell_area_um2,8995.8
cressida_rce_eco2,core_area_um2,42867.9
cressida_rce_eco2,die_area_um2,44693.5
cressida_rce_eco2,excepted_endpoints,1155
cressida_rce_eco2,exceptions,20
cressida_rce_eco2,hold_slack_ns,0.012101
cressida_rce_eco2,max_delays_ns,1
cressida_rce_eco2,period_ns,1
cressida_rce_eco2,power_mw,45.1854
cressida_rce_eco2,setup_slack_ns,0.00724
cressida_rce_eco2,synth_cells,38952
cressida_rce_eco2,timed_endpoints,61770
cressida_rce_eco2,wire_length_um,577703
cressida_rce_eco3,bench_cycles,57622
cressida_rce_eco3,bench_flush_cycles,0
cressida_rce_eco3,bench_flush_cycles_backpressure,6599
cressida_rce_eco3,bench_flush_cycles_host_hold,0
cressida_rce_eco3,bench_hit_latency_cycles,5
cressida_rce_eco3,bench_host_stall_cycles,314
cressida_rce_eco3,bench_host_stall_cycles_backpressure,388
cressida_rce_eco3,bench_host_stall_cycles_capacity,0
cressida_rce_eco3,bench_host_stall_cycles_clearing,0
cressida_rce_eco3,bench_host_stall_cycles_disabled,0
cressida_rce_eco3,bench_host_stall_cycles_host_hold,0
cressida_rce_eco3,bench_lookup_rate,1
cressida_rce_eco3,bench_mix_end_ns,38230
cressida_rce_eco3,bench_mix_start_ns,25394
cressida_rce_eco3,bench_read_bytes_per_cycle,31.85
cressida_rce_eco3,bench_read_latency_cycles,4
cressida_rce_eco3,bench_write_bytes_per_cycle,31.87
cressida_rce_eco3,bench_write_latency_cycles,4
cressida_rce_eco3,cell_area_um2,8995.8
cressida_rce_eco3,core_area_um2,42867.9
cressida_rce_eco3,die_area_um2,44693.5
cressida_rce_eco3,excepted_endpoints,1155
cressida_rce_eco3,exceptions,20
cressida_rce_eco3,hold_slack_ns,0.012101
cressida_rce_eco3,max_delays_ns,1
cressida_rce_eco3,period_ns,1
cressida_rce_eco3,power_mw,45.1857
cressida_rce_eco3,setup_slack_ns,0.007362
cressida_rce_eco3,synth_cells,38566
cressida_rce_eco3,timed_endpoints,61770
cressida_rce_eco3,wire_length_um,578870
cressida_rce_r2,bench_cycles,57622
cressida_rce_r2,bench_flush_cycles,0
cressida_rce_r2,bench_flush_cycles_backpressure,6599
cressida_rce_r2,bench_flush_cycles_host_hold,0
cressida_rce_r2,bench_hit_latency_cycles,5
cressida_rce_r2,bench_host_stall_cycles,314
cressida_rce_r2,bench_host_stall_cycles_backpressure,388
cressida_rce_r2,bench_host_stall_cycles_capacity,0
cressida_rce_r2,bench_host_stall_cycles_clearing,0
cressida_rce_r2,bench_host_stall_cycles_disabled,0
cressida_rce_r2,bench_host_stall_cycles_host_hold,0
cressida_rce_r2,bench_lookup_rate,1
cressida_rce_r2,bench_mix_end_ns,38230
cressida_rce_r2,bench_mix_start_ns,25394
cressida_rce_r2,bench_read_bytes_per_cycle,31.85
cressida_rce_r2,bench_read_latency_cycles,4
cressida_rce_r2,bench_write_bytes_per_cycle,31.87
cressida_rce_r2,bench_write_latency_cycles,4
cressida_rce_r2,cell_area_um2,8970.68
cressida_rce_r2,core_area_um2,36488.5
cressida_rce_r2,die_area_um2,38175.6
cressida_rce_r2,excepted_endpoints,1155
cressida_rce_r2,exceptions,20
cressida_rce_r2,hold_slack_ns,0.012536
cressida_rce_r2,max_delays_ns,1
cressida_rce_r2,period_ns,1
cressida_rce_r2,power_mw,45.1213
cressida_rce_r2,setup_slack_ns,0.007577
cressida_rce_r2,synth_cells,38566
cressida_rce_r2,timed_endpoints,61770
cressida_rce_r2,wire_length_um,579609
cressida_rce_r21,bench_cycles,57622
cressida_rce_r21,bench_flush_cycles,0
cressida_rce_r21,bench_flush_cycles_backpressure,6599
cressida_rce_r21,bench_flush_cycles_host_hold,0
cressida_rce_r21,bench_hit_latency_cycles,5
cressida_rce_r21,bench_host_stall_cycles,314
cressida_rce_r21,bench_host_stall_cycles_backpressure,388
cressida_rce_r21,bench_host_stall_cycles_capacity,0
cressida_rce_r21,bench_host_stall_cycles_clearing,0
cressida_rce_r21,bench_host_stall_cycles_disabled,0
cressida_rce_r21,bench_host_stall_cycles_host_hold,0
cressida_rce_r21,bench_lookup_rate,1
cressida_rce_r21,bench_mix_end_ns,38230
cressida_rce_r21,bench_mix_start_ns,25394
cressida_rce_r21,bench_read_bytes_per_cycle,31.85
cressida_rce_r21,bench_read_latency_cycles,4
cressida_rce_r21,bench_write_bytes_per_cycle,31.87
cressida_rce_r21,bench_write_latency_cycles,4
cressida_rce_r21,cell_area_um2,9053.32
cressida_rce_r21,core_area_um2,36488.5
cressida_rce_r21,die_area_um2,38175.6
cressida_rce_r21,excepted_endpoints,1155
cressida_rce_r21,exceptions,20
cressida_rce_r21,hold_slack_ns,0.011637
cressida_rce_r21,max_delays_ns,1
cressida_rce_r21,period_ns,1
cressida_rce_r21,power_mw,45.3201
cressida_rce_r21,setup_slack_ns,0.00063
cressida_rce_r21,synth_cells,38667
cressida_rce_r21,timed_endpoints,61914
cressida_rce_r21,wire_length_um,577253
