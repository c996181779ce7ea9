name,figure,value
wfq_slice,bench_cycles,18000
wfq_slice,bench_grants_per_us,141.72
wfq_slice,bench_one_bank_grants_per_us,121.85
wfq_slice,bench_reply_stall_grants_per_us,141.72
wfq_slice,bench_steady_end_ns,25238.1
wfq_slice,bench_steady_start_ns,4070.1
wfq_slice,cell_area_um2,8898.89
wfq_slice,core_area_um2,34904.3
wfq_slice,die_area_um2,36551.7
wfq_slice,excepted_endpoints,4
wfq_slice,exceptions,6
wfq_slice,hold_slack_ns,0.0045
wfq_slice,max_delays_ns,1.176
wfq_slice,period_ns,1.176
wfq_slice,power_mw,70.9108
wfq_slice,setup_slack_ns,0.0072
wfq_slice,synth_cells,62346
wfq_slice,timed_endpoints,31270
wfq_slice,wire_length_um,411743
