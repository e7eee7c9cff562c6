name,figure,value
ldpc_dec,bench_avg_iterations,3.824
ldpc_dec,bench_retired_gbps,13.54
ldpc_dec,bench_throughput_gbps,13.257
ldpc_dec,cell_area_um2,6645.33
ldpc_dec,core_area_um2,328050
ldpc_dec,die_area_um2,330679
ldpc_dec,excepted_endpoints,312
ldpc_dec,exceptions,14
ldpc_dec,hold_slack_ns,0.003616
ldpc_dec,max_delays_ns,12.286
ldpc_dec,period_ns,1
ldpc_dec,power_mw,869.539
ldpc_dec,setup_slack_ns,0.007781
ldpc_dec,synth_cells,17097
ldpc_dec,timed_endpoints,31554
ldpc_dec,wire_length_um,1.9957e+06
ldpc_engine,bench_avg_iterations,3.824
ldpc_engine,bench_retired_gbps,13.54
ldpc_engine,bench_throughput_gbps,13.257
ldpc_engine,cell_area_um2,17141.4
ldpc_engine,core_area_um2,57768.1
ldpc_engine,die_area_um2,58841.4
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,4
ldpc_engine,hold_slack_ns,0.004561
ldpc_engine,period_ns,1
ldpc_engine,power_mw,186.017
ldpc_engine,setup_slack_ns,0.004257
ldpc_engine,synth_cells,81217
ldpc_engine,timed_endpoints,95434
ldpc_engine,wire_length_um,1.23427e+06
