name,figure,value
decoder_tile,bench_latency_cycles,28
decoder_tile,bench_survivor_steps,24
decoder_tile,bench_throughput_gbaud,121.6
decoder_tile,cell_area_um2,3014.40042
decoder_tile,core_area_um2,5091.10272
decoder_tile,die_area_um2,5404.63104
decoder_tile,excepted_endpoints,0
decoder_tile,exceptions,1
decoder_tile,hold_slack_ns,0.006367
decoder_tile,period_ns,1
decoder_tile,power_mw,15.621292787729418
decoder_tile,setup_slack_ns,0.018267
decoder_tile,synth_cells,19657
decoder_tile,timed_endpoints,14499
decoder_tile,wire_length_um,139066.432
