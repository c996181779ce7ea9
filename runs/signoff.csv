name,figure,value
wfq_slice,bench_cycles,18000
wfq_slice,bench_grants_per_us,141.72
wfq_slice,bench_one_bank_backlogged_grants_per_us,141.72
wfq_slice,bench_one_bank_grants_per_us,141.72
wfq_slice,bench_one_bank_single_grants_per_us,94.39
wfq_slice,bench_reply_stall_grants_per_us,141.72
wfq_slice,bench_steady_end_ns,25238.1
wfq_slice,bench_steady_start_ns,4070.1
wfq_slice,cell_area_um2,9888.7
wfq_slice,core_area_um2,34904.3
wfq_slice,die_area_um2,36551.7
wfq_slice,excepted_endpoints,4
wfq_slice,exceptions,6
wfq_slice,hold_slack_ns,0.007161
wfq_slice,max_delays_ns,1.176
wfq_slice,period_ns,1.176
wfq_slice,power_mw,72.955
wfq_slice,setup_slack_ns,0.003255
wfq_slice,synth_cells,70519
wfq_slice,timed_endpoints,34958
wfq_slice,wire_length_um,461845
wfq_slice_b0,bench_cycles,18000
wfq_slice_b0,bench_grants_per_us,141.72
wfq_slice_b0,bench_one_bank_backlogged_grants_per_us,141.72
wfq_slice_b0,bench_one_bank_grants_per_us,141.72
wfq_slice_b0,bench_one_bank_single_grants_per_us,94.42
wfq_slice_b0,bench_reply_stall_grants_per_us,141.72
wfq_slice_b0,bench_steady_end_ns,25238.1
wfq_slice_b0,bench_steady_start_ns,4070.1
wfq_slice_b0,cell_area_um2,9888.7
wfq_slice_b0,core_area_um2,34904.3
wfq_slice_b0,die_area_um2,36551.7
wfq_slice_b0,excepted_endpoints,4
wfq_slice_b0,exceptions,6
wfq_slice_b0,hold_slack_ns,0.007161
wfq_slice_b0,max_delays_ns,1.176
wfq_slice_b0,period_ns,1.176
wfq_slice_b0,power_mw,72.9638
wfq_slice_b0,setup_slack_ns,0.003257
wfq_slice_b0,synth_cells,72501
wfq_slice_b0,timed_endpoints,34962
wfq_slice_b0,wire_length_um,462337
wfq_slice_c0,bench_cycles,18000
wfq_slice_c0,bench_grants_per_us,141.72
wfq_slice_c0,bench_one_bank_backlogged_grants_per_us,141.72
wfq_slice_c0,bench_one_bank_grants_per_us,141.72
wfq_slice_c0,bench_one_bank_single_grants_per_us,94.42
wfq_slice_c0,bench_reply_stall_grants_per_us,141.72
wfq_slice_c0,bench_steady_end_ns,25238.1
wfq_slice_c0,bench_steady_start_ns,4070.1
wfq_slice_c0,cell_area_um2,9252.05
wfq_slice_c0,cell_power_mw,5.52684
wfq_slice_c0,core_area_um2,34904.3
wfq_slice_c0,die_area_um2,36551.7
wfq_slice_c0,excepted_endpoints,4
wfq_slice_c0,exceptions,6
wfq_slice_c0,hold_slack_ns,0.003485
wfq_slice_c0,max_delays_ns,1.176
wfq_slice_c0,period_ns,1.176
wfq_slice_c0,power_mw,64.0799
wfq_slice_c0,setup_slack_ns,0.000355
wfq_slice_c0,synth_cells,66486
wfq_slice_c0,timed_endpoints,35432
wfq_slice_c0,wire_length_um,456612
