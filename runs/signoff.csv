name,figure,value
decoder_tile,bench_latency_cycles,22
decoder_tile,bench_survivor_steps,24
decoder_tile,bench_throughput_gbaud,121.6
decoder_tile,cell_area_um2,2814.64
decoder_tile,core_area_um2,4855.02
decoder_tile,die_area_um2,5161.32
decoder_tile,excepted_endpoints,0
decoder_tile,exceptions,1
decoder_tile,hold_slack_ns,0.00836
decoder_tile,period_ns,1
decoder_tile,power_mw,15.2237
decoder_tile,setup_slack_ns,0.118376
decoder_tile,synth_cells,18672
decoder_tile,timed_endpoints,14283
decoder_tile,wire_length_um,124251
