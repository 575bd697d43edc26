name,figure,value
kdp_tile,bench_cycles,8999
kdp_tile,bench_latency_cycles,15
kdp_tile,bench_samples_per_cycle,24
kdp_tile,cell_area_um2,215179
kdp_tile,core_area_um2,368653
kdp_tile,die_area_um2,384998
kdp_tile,excepted_endpoints,0
kdp_tile,exceptions,2
kdp_tile,hold_slack_ns,0.049116
kdp_tile,period_ns,7.407
kdp_tile,power_mw,17.0088
kdp_tile,setup_slack_ns,0.539687
kdp_tile,synth_cells,13671
kdp_tile,timed_endpoints,8819
kdp_tile,wire_length_um,548163
kdp_top,bench_cycles,8999
kdp_top,bench_latency_cycles,15
kdp_top,bench_samples_per_cycle,24
kdp_top,cell_area_um2,124938
kdp_top,core_area_um2,7.65009e+06
kdp_top,die_area_um2,7.77436e+06
kdp_top,excepted_endpoints,6
kdp_top,exceptions,4
kdp_top,hold_slack_ns,0.133778
kdp_top,max_delays_ns,3.7
kdp_top,period_ns,7.407
kdp_top,power_mw,143.779
kdp_top,setup_slack_ns,0.97859
kdp_top,synth_cells,2046
kdp_top,timed_endpoints,8950
kdp_top,wire_length_um,1.04878e+06
kdp_top_eco,bench_cycles,8999
kdp_top_eco,bench_latency_cycles,15
kdp_top_eco,bench_samples_per_cycle,24
kdp_top_eco,cell_area_um2,124938
kdp_top_eco,core_area_um2,7.65009e+06
kdp_top_eco,die_area_um2,7.77436e+06
kdp_top_eco,excepted_endpoints,6
kdp_top_eco,exceptions,4
kdp_top_eco,hold_slack_ns,0.136546
kdp_top_eco,max_delays_ns,3.7
kdp_top_eco,period_ns,7.407
kdp_top_eco,power_mw,143.814
kdp_top_eco,setup_slack_ns,0.617825
kdp_top_eco,synth_cells,2091
kdp_top_eco,timed_endpoints,8964
kdp_top_eco,wire_length_um,1.07719e+06
