name,figure,value
wfq_slice,bench_cycles,18000
wfq_slice,bench_grants_per_us,141.72
wfq_slice,bench_one_bank_backlogged_grants_per_us,141.72
wfq_slice,bench_one_bank_grants_per_us,141.72
wfq_slice,bench_one_bank_single_grants_per_us,94.39
wfq_slice,bench_reply_stall_grants_per_us,141.72
wfq_slice,bench_steady_end_ns,25238.1
wfq_slice,bench_steady_start_ns,4070.1
wfq_slice,cell_area_um2,9868.6
wfq_slice,core_area_um2,34904.3
wfq_slice,die_area_um2,36551.7
wfq_slice,excepted_endpoints,4
wfq_slice,exceptions,6
wfq_slice,hold_slack_ns,0.00401
wfq_slice,max_delays_ns,1.176
wfq_slice,period_ns,1.176
wfq_slice,power_mw,73.0085
wfq_slice,setup_slack_ns,0.004359
wfq_slice,synth_cells,70519
wfq_slice,timed_endpoints,34958
wfq_slice,wire_length_um,465441
wfq_slice_b0,bench_cycles,18000
wfq_slice_b0,bench_grants_per_us,141.72
wfq_slice_b0,bench_one_bank_grants_per_us,121.85
wfq_slice_b0,bench_reply_stall_grants_per_us,141.72
wfq_slice_b0,bench_steady_end_ns,25238.1
wfq_slice_b0,bench_steady_start_ns,4070.1
wfq_slice_b0,cell_area_um2,8898.89
wfq_slice_b0,core_area_um2,34904.3
wfq_slice_b0,die_area_um2,36551.7
wfq_slice_b0,excepted_endpoints,4
wfq_slice_b0,exceptions,6
wfq_slice_b0,hold_slack_ns,0.004498
wfq_slice_b0,max_delays_ns,1.176
wfq_slice_b0,period_ns,1.176
wfq_slice_b0,power_mw,70.9035
wfq_slice_b0,setup_slack_ns,0.007192
wfq_slice_b0,synth_cells,64817
wfq_slice_b0,timed_endpoints,31402
wfq_slice_b0,wire_length_um,412257
wfq_slice_c0,bench_cycles,18000
wfq_slice_c0,bench_grants_per_us,141.72
wfq_slice_c0,bench_one_bank_grants_per_us,121.85
wfq_slice_c0,bench_reply_stall_grants_per_us,141.72
wfq_slice_c0,bench_steady_end_ns,25238.1
wfq_slice_c0,bench_steady_start_ns,4070.1
wfq_slice_c0,cell_area_um2,8246.86
wfq_slice_c0,cell_power_mw,5.11383
wfq_slice_c0,core_area_um2,34904.3
wfq_slice_c0,die_area_um2,36551.7
wfq_slice_c0,excepted_endpoints,4
wfq_slice_c0,exceptions,6
wfq_slice_c0,hold_slack_ns,0.007795
wfq_slice_c0,max_delays_ns,1.176
wfq_slice_c0,period_ns,1.176
wfq_slice_c0,power_mw,63.6617
wfq_slice_c0,setup_slack_ns,0.001001
wfq_slice_c0,synth_cells,59028
wfq_slice_c0,timed_endpoints,31776
wfq_slice_c0,wire_length_um,398562
