name,figure,value
xrf_tile,bench_bank_writes_per_cycle,8
xrf_tile,bench_full_load_end_ns,1660.5
xrf_tile,bench_full_load_start_ns,460.5
xrf_tile,bench_idle_end_ns,2961.5
xrf_tile,bench_idle_start_ns,961.5
xrf_tile,bench_landing_latency_cycles,8
xrf_tile,bench_partial_bank_writes_per_cycle,2
xrf_tile,bench_partial_end_ns,1396.5
xrf_tile,bench_partial_start_ns,196.5
xrf_tile,cell_area_um2,3704.08
xrf_tile,core_area_um2,5948.64
xrf_tile,die_area_um2,6307.89
xrf_tile,excepted_endpoints,4
xrf_tile,exceptions,5
xrf_tile,hold_slack_ns,0.008699
xrf_tile,period_ns,1
xrf_tile,power_mw,4.84927
xrf_tile,setup_slack_ns,0.030791
xrf_tile,synth_cells,22323
xrf_tile,timed_endpoints,18296
xrf_tile,wire_length_um,147166
xrf_top,bench_bank_writes_per_cycle,8
xrf_top,bench_full_load_end_ns,1660.5
xrf_top,bench_full_load_start_ns,460.5
xrf_top,bench_idle_end_ns,2961.5
xrf_top,bench_idle_start_ns,961.5
xrf_top,bench_landing_latency_cycles,8
xrf_top,bench_partial_bank_writes_per_cycle,2
xrf_top,bench_partial_end_ns,1396.5
xrf_top,bench_partial_start_ns,196.5
xrf_top,cell_area_um2,8594.46
xrf_top,core_area_um2,121257
xrf_top,die_area_um2,121257
xrf_top,excepted_endpoints,426
xrf_top,exceptions,18
xrf_top,hold_slack_ns,0.00325
xrf_top,max_delays_ns,13
xrf_top,period_ns,1
xrf_top,power_mw,137.023
xrf_top,setup_slack_ns,0.01326
xrf_top,synth_cells,40368
xrf_top,timed_endpoints,38457
xrf_top,wire_length_um,915527
