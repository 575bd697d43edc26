name,figure,value
kdp_tile,bench_cycles,8999
kdp_tile,bench_latency_cycles,15
kdp_tile,bench_samples_per_cycle,24
kdp_tile,cell_area_um2,207324
kdp_tile,core_area_um2,368653
kdp_tile,die_area_um2,384998
kdp_tile,excepted_endpoints,2448
kdp_tile,exceptions,4
kdp_tile,hold_slack_ns,0.054734
kdp_tile,max_delays_ns,6
kdp_tile,period_ns,7.407
kdp_tile,power_mw,15.9557
kdp_tile,setup_slack_ns,0.633638
kdp_tile,synth_cells,13671
kdp_tile,timed_endpoints,8690
kdp_tile,wire_length_um,528883
kdp_top,bench_cycles,8999
kdp_top,bench_latency_cycles,15
kdp_top,bench_samples_per_cycle,24
kdp_top,cell_area_um2,117372
kdp_top,core_area_um2,7.65009e+06
kdp_top,die_area_um2,7.77436e+06
kdp_top,excepted_endpoints,1900
kdp_top,exceptions,6
kdp_top,hold_slack_ns,0.130535
kdp_top,max_delays_ns,13.7
kdp_top,period_ns,7.407
kdp_top,power_mw,136.669
kdp_top,setup_slack_ns,1.14488
kdp_top,synth_cells,2036
kdp_top,timed_endpoints,8782
kdp_top,wire_length_um,982865
