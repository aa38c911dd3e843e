name,figure,value
dcc_slice,bench_ledger_updates_per_kcycle,500
dcc_slice,bench_return_latency_max_cycles,3
dcc_slice,bench_slice_requests_per_kcycle,667
dcc_slice,cell_area_um2,7516.5
dcc_slice,core_area_um2,20493.7
dcc_slice,die_area_um2,21123.4
dcc_slice,excepted_endpoints,0
dcc_slice,exceptions,4
dcc_slice,hold_slack_ns,0.003368
dcc_slice,period_ns,1
dcc_slice,power_mw,37.2711
dcc_slice,setup_slack_ns,0.004588
dcc_slice,synth_cells,34654
dcc_slice,timed_endpoints,44559
dcc_slice,wire_length_um,645042
