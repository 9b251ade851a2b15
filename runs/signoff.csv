name,figure,value
decoder_tile,bench_latency_cycles,28
decoder_tile,bench_survivor_steps,24
decoder_tile,bench_throughput_gbaud,121.6
decoder_tile,cell_area_um2,3001.37
decoder_tile,core_area_um2,5091.1
decoder_tile,die_area_um2,5404.63
decoder_tile,excepted_endpoints,0
decoder_tile,exceptions,1
decoder_tile,hold_slack_ns,0.008112
decoder_tile,period_ns,1
decoder_tile,power_mw,15.3987
decoder_tile,setup_slack_ns,0.058849
decoder_tile,synth_cells,19524
decoder_tile,timed_endpoints,14555
decoder_tile,wire_length_um,147665
decoder_top,bench_latency_cycles,28
decoder_top,bench_survivor_steps,24
decoder_top,bench_throughput_gbaud,121.6
decoder_top,cell_area_um2,4401.69
decoder_top,core_area_um2,142807
decoder_top,die_area_um2,144790
decoder_top,excepted_endpoints,2416
decoder_top,exceptions,7
decoder_top,hold_slack_ns,0.007593
decoder_top,latency_at_planned_depth,24
decoder_top,max_delays_ns,3
decoder_top,period_ns,1
decoder_top,power_mw,285.626
decoder_top,setup_slack_ns,0.028158
decoder_top,synth_cells,13362
decoder_top,timed_endpoints,21043
decoder_top,wire_length_um,953176
decoder_top-eco1,bench_latency_cycles,28
decoder_top-eco1,bench_survivor_steps,24
decoder_top-eco1,bench_throughput_gbaud,121.6
decoder_top-eco1,cell_area_um2,4405.92
decoder_top-eco1,core_area_um2,142807
decoder_top-eco1,die_area_um2,144790
decoder_top-eco1,excepted_endpoints,2416
decoder_top-eco1,exceptions,7
decoder_top-eco1,hold_slack_ns,0.009564
decoder_top-eco1,latency_at_planned_depth,24
decoder_top-eco1,max_delays_ns,3
decoder_top-eco1,period_ns,1
decoder_top-eco1,power_mw,286.273
decoder_top-eco1,setup_slack_ns,0.031682
decoder_top-eco1,synth_cells,13419
decoder_top-eco1,timed_endpoints,21033
decoder_top-eco1,wire_length_um,958973
