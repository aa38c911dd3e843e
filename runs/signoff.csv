name,figure,value
dcc,bench_ledger_updates_per_kcycle,500
dcc,bench_return_latency_max_cycles,3
dcc,bench_slice_requests_per_kcycle,667
dcc,cell_area_um2,3621.45
dcc,core_area_um2,117901
dcc,die_area_um2,119677
dcc,excepted_endpoints,16
dcc,exceptions,10
dcc,hold_slack_ns,0.012004
dcc,max_delays_ns,8
dcc,period_ns,1
dcc,power_mw,212.244
dcc,setup_slack_ns,0.042621
dcc,synth_cells,15164
dcc,timed_endpoints,30564
dcc,wire_length_um,313655
dcc_slice,bench_ledger_updates_per_kcycle,500
dcc_slice,bench_return_latency_max_cycles,3
dcc_slice,bench_slice_requests_per_kcycle,667
dcc_slice,cell_area_um2,7489.22
dcc_slice,core_area_um2,20450.7
dcc_slice,die_area_um2,21080.1
dcc_slice,excepted_endpoints,0
dcc_slice,exceptions,4
dcc_slice,hold_slack_ns,0.006063
dcc_slice,period_ns,1
dcc_slice,power_mw,46.2761
dcc_slice,setup_slack_ns,0.000142
dcc_slice,synth_cells,34343
dcc_slice,timed_endpoints,44593
dcc_slice,wire_length_um,638555
