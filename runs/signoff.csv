name,figure,value
hsdpcch,bench_ack_boundary_cycles,665
hsdpcch,bench_ack_latency_cycles,26
hsdpcch,bench_clear_cycles,2085
hsdpcch,bench_cqi_latency_cycles,59
hsdpcch,bench_cqi_type1_boundary_cycles,797
hsdpcch,cell_area_um2,2.16796e+06
hsdpcch,core_area_um2,4.88115e+06
hsdpcch,die_area_um2,4.9802e+06
hsdpcch,excepted_endpoints,6232
hsdpcch,exceptions,8
hsdpcch,hold_slack_ns,0.106671
hsdpcch,max_delays_ns,6.51
hsdpcch,period_ns,6.51
hsdpcch,power_mw,75.5598
hsdpcch,setup_slack_ns,0.412754
hsdpcch,synth_cells,106505
hsdpcch,timed_endpoints,78894
hsdpcch,wire_length_um,8.57083e+06
hsdpcch4,bench_ack_boundary_cycles,665
hsdpcch4,bench_ack_latency_cycles,26
hsdpcch4,bench_clear_cycles,1073
hsdpcch4,bench_cqi_latency_cycles,59
hsdpcch4,bench_cqi_type1_boundary_cycles,797
hsdpcch4,cell_area_um2,3.28904e+06
hsdpcch4,core_area_um2,6.57033e+06
hsdpcch4,die_area_um2,6.68519e+06
hsdpcch4,excepted_endpoints,6232
hsdpcch4,exceptions,8
hsdpcch4,hold_slack_ns,0.100578
hsdpcch4,max_delays_ns,6.51
hsdpcch4,period_ns,6.51
hsdpcch4,power_mw,83.4103
hsdpcch4,setup_slack_ns,0.399726
hsdpcch4,synth_cells,162172
hsdpcch4,timed_endpoints,116024
hsdpcch4,wire_length_um,1.25382e+07
