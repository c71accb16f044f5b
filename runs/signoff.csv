name,figure,value
ftq_bank,bench_block_latency_cycles,11
ftq_bank,bench_packets_per_kilocycle,1000
ftq_bank,cell_area_um2,2453.49
ftq_bank,core_area_um2,7806.48
ftq_bank,die_area_um2,8196.53
ftq_bank,excepted_endpoints,0
ftq_bank,exceptions,8
ftq_bank,hold_slack_ns,0.008293
ftq_bank,period_ns,1.111
ftq_bank,power_mw,10.7416
ftq_bank,setup_slack_ns,0.007065
ftq_bank,synth_cells,10080
ftq_bank,timed_endpoints,33585
ftq_bank,wire_length_um,102798
