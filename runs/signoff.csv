name,figure,value
hsdpcch,bench_ack_latency_cycles,26
hsdpcch,bench_clear_cycles,2085
hsdpcch,bench_cqi_latency_cycles,59
hsdpcch,cell_area_um2,2.10042e+06
hsdpcch,core_area_um2,4.88115e+06
hsdpcch,die_area_um2,4.9802e+06
hsdpcch,excepted_endpoints,5720
hsdpcch,exceptions,8
hsdpcch,hold_slack_ns,0.107413
hsdpcch,max_delays_ns,6.51
hsdpcch,period_ns,6.51
hsdpcch,power_mw,69.5612
hsdpcch,setup_slack_ns,0.060725
hsdpcch,synth_cells,102583
hsdpcch,timed_endpoints,74981
hsdpcch,wire_length_um,8.13866e+06
