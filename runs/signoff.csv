name,figure,value
bytom_rop,bench_atomic_latency_cycles,10
bytom_rop,bench_atomic_stream_rate,0.557
bytom_rop,bench_cycles,5341
bytom_rop,bench_footprint_rate,1
bytom_rop,bench_texture_latency_cycles,2
bytom_rop,bench_tile_turnaround_cycles,272
bytom_rop,bench_workload_end_ns,2810
bytom_rop,bench_workload_start_ns,15
bytom_rop,bench_writeback_rate,1
bytom_rop,cell_area_um2,8238.66
bytom_rop,core_area_um2,125224
bytom_rop,die_area_um2,125491
bytom_rop,excepted_endpoints,2
bytom_rop,exceptions,4
bytom_rop,hold_slack_ns,0.003761
bytom_rop,max_delays_ns,0.3
bytom_rop,period_ns,0.889
bytom_rop,power_mw,194.292
bytom_rop,setup_slack_ns,0.007438
bytom_rop,synth_cells,31438
bytom_rop,timed_endpoints,66086
bytom_rop,wire_length_um,828406
bytom_rop_eco1,bench_atomic_latency_cycles,10
bytom_rop_eco1,bench_atomic_stream_rate,0.557
bytom_rop_eco1,bench_cycles,5341
bytom_rop_eco1,bench_footprint_rate,1
bytom_rop_eco1,bench_texture_latency_cycles,2
bytom_rop_eco1,bench_tile_turnaround_cycles,272
bytom_rop_eco1,bench_workload_end_ns,2810
bytom_rop_eco1,bench_workload_start_ns,15
bytom_rop_eco1,bench_writeback_rate,1
bytom_rop_eco1,cell_area_um2,8238.66
bytom_rop_eco1,core_area_um2,125224
bytom_rop_eco1,die_area_um2,125491
bytom_rop_eco1,excepted_endpoints,2
bytom_rop_eco1,exceptions,4
bytom_rop_eco1,hold_slack_ns,0.00375
bytom_rop_eco1,max_delays_ns,0.3
bytom_rop_eco1,period_ns,0.889
bytom_rop_eco1,power_mw,194.302
bytom_rop_eco1,setup_slack_ns,0.006288
bytom_rop_eco1,synth_cells,31429
bytom_rop_eco1,timed_endpoints,66086
bytom_rop_eco1,wire_length_um,829648
rop_bank,bench_atomic_latency_cycles,10
rop_bank,bench_atomic_stream_rate,0.557
rop_bank,bench_cycles,5341
rop_bank,bench_footprint_rate,1
rop_bank,bench_texture_latency_cycles,2
rop_bank,bench_tile_turnaround_cycles,272
rop_bank,bench_workload_end_ns,2810
rop_bank,bench_workload_start_ns,15
rop_bank,bench_writeback_rate,1
rop_bank,cell_area_um2,5515.8
rop_bank,core_area_um2,10749.5
rop_bank,die_area_um2,11202.1
rop_bank,excepted_endpoints,0
rop_bank,exceptions,3
rop_bank,hold_slack_ns,0.002267
rop_bank,period_ns,0.889
rop_bank,power_mw,22.0081
rop_bank,setup_slack_ns,0.024106
rop_bank,synth_cells,32526
rop_bank,timed_endpoints,22579
rop_bank,wire_length_um,245309
