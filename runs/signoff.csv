name,figure,value
shaoxing_bft,bench_cycles_per_block,64
shaoxing_bft,bench_trigger_latency_cycles,75
shaoxing_bft,cell_area_um2,562322
shaoxing_bft,core_area_um2,4.36976e+06
shaoxing_bft,die_area_um2,4.46075e+06
shaoxing_bft,excepted_endpoints,22106
shaoxing_bft,exceptions,14
shaoxing_bft,hold_slack_ns,0.047715
shaoxing_bft,max_delays_ns,93.121
shaoxing_bft,period_ns,12.121
shaoxing_bft,power_mw,120.465
shaoxing_bft,setup_slack_ns,0.310054
shaoxing_bft,synth_cells,60081
shaoxing_bft,timed_endpoints,39466
shaoxing_bft,wire_length_um,3.17541e+06
