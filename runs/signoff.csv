name,figure,value
shaoxing_bft,bench_cycles_per_block,64
shaoxing_bft,bench_trigger_latency_cycles,75
shaoxing_bft,cell_area_um2,568343
shaoxing_bft,core_area_um2,4.36976e+06
shaoxing_bft,die_area_um2,4.46075e+06
shaoxing_bft,excepted_endpoints,22344
shaoxing_bft,exceptions,14
shaoxing_bft,hold_slack_ns,0.037222
shaoxing_bft,max_delays_ns,93.121
shaoxing_bft,period_ns,12.121
shaoxing_bft,power_mw,122.454
shaoxing_bft,setup_slack_ns,0.832656
shaoxing_bft,synth_cells,60081
shaoxing_bft,timed_endpoints,39821
shaoxing_bft,wire_length_um,3.20328e+06
shaoxing_bft-eco,bench_cycles_per_block,64
shaoxing_bft-eco,bench_trigger_latency_cycles,75
shaoxing_bft-eco,cell_area_um2,570112
shaoxing_bft-eco,core_area_um2,4.36976e+06
shaoxing_bft-eco,die_area_um2,4.46075e+06
shaoxing_bft-eco,excepted_endpoints,22344
shaoxing_bft-eco,exceptions,14
shaoxing_bft-eco,hold_slack_ns,0.048584
shaoxing_bft-eco,max_delays_ns,93.121
shaoxing_bft-eco,period_ns,12.121
shaoxing_bft-eco,power_mw,125.28
shaoxing_bft-eco,setup_slack_ns,0.294484
shaoxing_bft-eco,synth_cells,60081
shaoxing_bft-eco,timed_endpoints,39821
shaoxing_bft-eco,wire_length_um,3.20662e+06
shaoxing_bft-handshake,bench_cycles_per_block,64
shaoxing_bft-handshake,bench_trigger_latency_cycles,75
shaoxing_bft-handshake,cell_area_um2,600019
shaoxing_bft-handshake,core_area_um2,4.36976e+06
shaoxing_bft-handshake,die_area_um2,4.46075e+06
shaoxing_bft-handshake,excepted_endpoints,22438
shaoxing_bft-handshake,exceptions,14
shaoxing_bft-handshake,hold_slack_ns,0.052249
shaoxing_bft-handshake,max_delays_ns,93.121
shaoxing_bft-handshake,period_ns,12.121
shaoxing_bft-handshake,power_mw,125.374
shaoxing_bft-handshake,setup_slack_ns,0.290294
shaoxing_bft-handshake,synth_cells,59909
shaoxing_bft-handshake,timed_endpoints,39947
shaoxing_bft-handshake,wire_length_um,3.24113e+06
shaoxing_bft-spares,bench_cycles_per_block,64
shaoxing_bft-spares,bench_trigger_latency_cycles,75
shaoxing_bft-spares,cell_area_um2,598786
shaoxing_bft-spares,core_area_um2,4.36976e+06
shaoxing_bft-spares,die_area_um2,4.46075e+06
shaoxing_bft-spares,excepted_endpoints,22364
shaoxing_bft-spares,exceptions,14
shaoxing_bft-spares,hold_slack_ns,0.05246
shaoxing_bft-spares,max_delays_ns,93.121
shaoxing_bft-spares,period_ns,12.121
shaoxing_bft-spares,power_mw,125.334
shaoxing_bft-spares,setup_slack_ns,0.297112
shaoxing_bft-spares,synth_cells,60064
shaoxing_bft-spares,timed_endpoints,39852
shaoxing_bft-spares,wire_length_um,3.23153e+06
shaoxing_bft-spread,bench_cycles_per_block,64
shaoxing_bft-spread,bench_trigger_latency_cycles,75
shaoxing_bft-spread,cell_area_um2,571965
shaoxing_bft-spread,core_area_um2,4.36976e+06
shaoxing_bft-spread,die_area_um2,4.46075e+06
shaoxing_bft-spread,excepted_endpoints,22364
shaoxing_bft-spread,exceptions,14
shaoxing_bft-spread,hold_slack_ns,0.052472
shaoxing_bft-spread,max_delays_ns,93.121
shaoxing_bft-spread,period_ns,12.121
shaoxing_bft-spread,power_mw,125.321
shaoxing_bft-spread,setup_slack_ns,0.299384
shaoxing_bft-spread,synth_cells,60064
shaoxing_bft-spread,timed_endpoints,39852
shaoxing_bft-spread,wire_length_um,3.22039e+06
