name,figure,value
hsdpcch,bench_ack_latency_cycles,26
hsdpcch,bench_clear_cycles,2085
hsdpcch,bench_cqi_latency_cycles,59
hsdpcch,cell_area_um2,2.13024e+06
hsdpcch,core_area_um2,4.88115e+06
hsdpcch,die_area_um2,4.9802e+06
hsdpcch,excepted_endpoints,5720
hsdpcch,exceptions,8
hsdpcch,hold_slack_ns,0.110568
hsdpcch,max_delays_ns,6.51
hsdpcch,period_ns,6.51
hsdpcch,power_mw,73.9086
hsdpcch,setup_slack_ns,0.303237
hsdpcch,synth_cells,103607
hsdpcch,timed_endpoints,76261
hsdpcch,wire_length_um,8.90666e+06
hsdpcch4,bench_ack_latency_cycles,26
hsdpcch4,bench_clear_cycles,1073
hsdpcch4,bench_cqi_latency_cycles,59
hsdpcch4,cell_area_um2,3.19792e+06
hsdpcch4,core_area_um2,6.57033e+06
hsdpcch4,die_area_um2,6.68519e+06
hsdpcch4,excepted_endpoints,5720
hsdpcch4,exceptions,8
hsdpcch4,hold_slack_ns,0.110164
hsdpcch4,max_delays_ns,6.51
hsdpcch4,period_ns,6.51
hsdpcch4,power_mw,76.9078
hsdpcch4,setup_slack_ns,0.30939
hsdpcch4,synth_cells,157303
hsdpcch4,timed_endpoints,112239
hsdpcch4,wire_length_um,1.20229e+07
