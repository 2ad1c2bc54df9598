name,figure,value
rop_bank,bench_atomic_latency_cycles,10
rop_bank,bench_atomic_stream_rate,0.557
rop_bank,bench_cycles,5341
rop_bank,bench_footprint_rate,1
rop_bank,bench_texture_latency_cycles,2
rop_bank,bench_tile_turnaround_cycles,272
rop_bank,bench_workload_end_ns,2810
rop_bank,bench_workload_start_ns,15
rop_bank,bench_writeback_rate,1
rop_bank,cell_area_um2,5885.98
rop_bank,core_area_um2,10749.5
rop_bank,die_area_um2,11202.1
rop_bank,excepted_endpoints,0
rop_bank,exceptions,3
rop_bank,hold_slack_ns,0.008154
rop_bank,period_ns,0.889
rop_bank,power_mw,41.4857
rop_bank,setup_slack_ns,0.034314
rop_bank,synth_cells,36784
rop_bank,timed_endpoints,22129
rop_bank,wire_length_um,243531
