name,figure,value
l2pf,bench_train_events_per_kcycle,995
l2pf,bench_train_to_request_cycles,8
l2pf,bench_workload_window_end_ns,10833
l2pf,bench_workload_window_start_ns,1381
l2pf,cell_area_um2,7685.63
l2pf,core_area_um2,24736
l2pf,die_area_um2,26151.4
l2pf,excepted_endpoints,1912
l2pf,exceptions,18
l2pf,hold_slack_ns,0.004479
l2pf,max_delays_ns,1.176
l2pf,period_ns,1.176
l2pf,power_mw,168.896
l2pf,setup_slack_ns,0.008083
l2pf,synth_cells,53352
l2pf,timed_endpoints,32170
l2pf,wire_length_um,415736
