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
hsdpcch4,bench_ack_latency_cycles,26
hsdpcch4,bench_clear_cycles,1073
hsdpcch4,bench_cqi_latency_cycles,59
hsdpcch4,cell_area_um2,3.16303e+06
hsdpcch4,core_area_um2,6.57033e+06
hsdpcch4,die_area_um2,6.68519e+06
hsdpcch4,excepted_endpoints,5720
hsdpcch4,exceptions,8
hsdpcch4,hold_slack_ns,0.106164
hsdpcch4,max_delays_ns,6.51
hsdpcch4,period_ns,6.51
hsdpcch4,power_mw,74.0267
hsdpcch4,setup_slack_ns,0.099933
hsdpcch4,synth_cells,156617
hsdpcch4,timed_endpoints,110959
hsdpcch4,wire_length_um,1.17112e+07
