name,figure,value
kdp_tile,bench_cycles,8999
kdp_tile,bench_latency_cycles,15
kdp_tile,bench_samples_per_cycle,24
kdp_tile,cell_area_um2,190476
kdp_tile,core_area_um2,368653
kdp_tile,die_area_um2,384998
kdp_tile,excepted_endpoints,0
kdp_tile,exceptions,2
kdp_tile,hold_slack_ns,0.048469
kdp_tile,period_ns,7.407
kdp_tile,power_mw,12.7419
kdp_tile,setup_slack_ns,1.08558
kdp_tile,synth_cells,12277
kdp_tile,timed_endpoints,6975
kdp_tile,wire_length_um,488320
kdp_tile_150,bench_cycles,8999
kdp_tile_150,bench_latency_cycles,15
kdp_tile_150,bench_samples_per_cycle,24
kdp_tile_150,cell_area_um2,190476
kdp_tile_150,core_area_um2,368653
kdp_tile_150,die_area_um2,384998
kdp_tile_150,excepted_endpoints,0
kdp_tile_150,exceptions,2
kdp_tile_150,hold_slack_ns,0.048469
kdp_tile_150,period_ns,6.666
kdp_tile_150,power_mw,14.1581
kdp_tile_150,setup_slack_ns,0.344582
kdp_tile_150,synth_cells,12277
kdp_tile_150,timed_endpoints,6975
kdp_tile_150,wire_length_um,488320
kdp_top,bench_cycles,8999
kdp_top,bench_latency_cycles,15
kdp_top,bench_samples_per_cycle,24
kdp_top,cell_area_um2,125397
kdp_top,core_area_um2,7.65009e+06
kdp_top,die_area_um2,7.77436e+06
kdp_top,excepted_endpoints,6
kdp_top,exceptions,4
kdp_top,hold_slack_ns,0.058887
kdp_top,max_delays_ns,3.33
kdp_top,period_ns,7.407
kdp_top,power_mw,115.229
kdp_top,setup_slack_ns,1.28242
kdp_top,synth_cells,2322
kdp_top,timed_endpoints,9570
kdp_top,wire_length_um,1.1864e+06
kdp_top_150,bench_cycles,8999
kdp_top_150,bench_latency_cycles,15
kdp_top_150,bench_samples_per_cycle,24
kdp_top_150,cell_area_um2,125397
kdp_top_150,core_area_um2,7.65009e+06
kdp_top_150,die_area_um2,7.77436e+06
kdp_top_150,excepted_endpoints,6
kdp_top_150,exceptions,4
kdp_top_150,hold_slack_ns,0.058887
kdp_top_150,max_delays_ns,3.33
kdp_top_150,period_ns,6.666
kdp_top_150,power_mw,128.02
kdp_top_150,setup_slack_ns,0.541423
kdp_top_150,synth_cells,2322
kdp_top_150,timed_endpoints,9570
kdp_top_150,wire_length_um,1.1864e+06
