name,figure,value
kdp_tile,bench_cycles,8999
kdp_tile,bench_latency_cycles,15
kdp_tile,bench_samples_per_cycle,24
kdp_tile,cell_area_um2,207324
kdp_tile,core_area_um2,368653
kdp_tile,die_area_um2,384998
kdp_tile,excepted_endpoints,0
kdp_tile,exceptions,2
kdp_tile,hold_slack_ns,0.054734
kdp_tile,period_ns,7.407
kdp_tile,power_mw,15.9557
kdp_tile,setup_slack_ns,0.416884
kdp_tile,synth_cells,13671
kdp_tile,timed_endpoints,8689
kdp_tile,wire_length_um,528883
kdp_top,bench_cycles,8999
kdp_top,bench_latency_cycles,15
kdp_top,bench_samples_per_cycle,24
kdp_top,cell_area_um2,107334
kdp_top,core_area_um2,7.65009e+06
kdp_top,die_area_um2,7.77436e+06
kdp_top,excepted_endpoints,6
kdp_top,exceptions,4
kdp_top,hold_slack_ns,0.126209
kdp_top,max_delays_ns,3.7
kdp_top,period_ns,7.407
kdp_top,power_mw,136.069
kdp_top,setup_slack_ns,1.17955
kdp_top,synth_cells,2036
kdp_top,timed_endpoints,8775
kdp_top,wire_length_um,981964
