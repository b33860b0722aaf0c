name,figure,value
vbe,bench_cycles,21213
vbe,bench_fill_wait_r5,35
vbe,bench_request_latency,6
vbe,bench_return_latency,6
vbe,bench_return_latency_waiters,6
vbe,bench_store_rate_128,400
vbe,bench_store_rate_256,400
vbe,bench_store_rate_4k,400
vbe,bench_store_rate_64k,400
vbe,bench_store_rate_unit_hint,400
vbe,bench_stride_load_cycles,64
vbe,bench_sustain_end_ns,19295
vbe,bench_sustain_start_ns,495
vbe,bench_workload_elements_per_cycle_x100,384
vbe,cell_area_um2,11932.2
vbe,core_area_um2,37725.7
vbe,die_area_um2,39457.1
vbe,excepted_endpoints,13
vbe,exceptions,7
vbe,hold_slack_ns,0.005764
vbe,max_delays_ns,12.82
vbe,period_ns,0.94
vbe,power_mw,123.022
vbe,setup_slack_ns,0.010445
vbe,synth_cells,68511
vbe,timed_endpoints,55780
vbe,wire_length_um,888020
