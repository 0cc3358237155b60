name,figure,value
crc_tile,bench_cycles,8833
crc_tile,bench_latency_cycles,7
crc_tile,bench_words_per_cycle,1
crc_tile,bench_workload_from_ns,1898
crc_tile,bench_workload_to_ns,5898
crc_tile,cell_area_um2,3535.48
crc_tile,core_area_um2,6296.9
crc_tile,die_area_um2,6644.37
crc_tile,excepted_endpoints,426
crc_tile,exceptions,14
crc_tile,hold_slack_ns,0.007467
crc_tile,max_delays_ns,1
crc_tile,period_ns,1
crc_tile,power_mw,17.0424
crc_tile,setup_slack_ns,0.05395
crc_tile,synth_cells,21521
crc_tile,timed_endpoints,17526
crc_tile,wire_length_um,144901
