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
crc_tile_1g25,bench_cycles,10000
crc_tile_1g25,bench_latency_cycles,7
crc_tile_1g25,bench_words_per_cycle,1
crc_tile_1g25,bench_workload_from_ns,1876
crc_tile_1g25,bench_workload_to_ns,5076
crc_tile_1g25,cell_area_um2,3385.42
crc_tile_1g25,core_area_um2,6296.9
crc_tile_1g25,die_area_um2,6644.37
crc_tile_1g25,excepted_endpoints,426
crc_tile_1g25,exceptions,14
crc_tile_1g25,hold_slack_ns,0.000957
crc_tile_1g25,max_delays_ns,0.8
crc_tile_1g25,period_ns,0.8
crc_tile_1g25,power_mw,19.5201
crc_tile_1g25,setup_slack_ns,0.018355
crc_tile_1g25,synth_cells,18605
crc_tile_1g25,timed_endpoints,17561
crc_tile_1g25,wire_length_um,142034
crc_tile_gated,bench_cycles,8833
crc_tile_gated,bench_latency_cycles,7
crc_tile_gated,bench_words_per_cycle,1
crc_tile_gated,bench_workload_from_ns,1898
crc_tile_gated,bench_workload_to_ns,5898
crc_tile_gated,cell_area_um2,3378.11
crc_tile_gated,core_area_um2,6296.9
crc_tile_gated,die_area_um2,6644.37
crc_tile_gated,excepted_endpoints,426
crc_tile_gated,exceptions,14
crc_tile_gated,hold_slack_ns,0.008619
crc_tile_gated,max_delays_ns,1
crc_tile_gated,period_ns,1
crc_tile_gated,power_mw,15.5976
crc_tile_gated,setup_slack_ns,0.050421
crc_tile_gated,synth_cells,18605
crc_tile_gated,timed_endpoints,17561
crc_tile_gated,wire_length_um,141461
guntur_crc,bench_cycles,8833
guntur_crc,bench_latency_cycles,7
guntur_crc,bench_words_per_cycle,1
guntur_crc,bench_workload_from_ns,1898
guntur_crc,bench_workload_to_ns,5898
guntur_crc,cell_area_um2,4215.65
guntur_crc,core_area_um2,73898.2
guntur_crc,die_area_um2,74961.8
guntur_crc,excepted_endpoints,7962
guntur_crc,exceptions,19
guntur_crc,hold_slack_ns,0.003284
guntur_crc,max_delays_ns,6
guntur_crc,period_ns,1
guntur_crc,power_mw,148.428
guntur_crc,setup_slack_ns,0.054055
guntur_crc,synth_cells,24287
guntur_crc,timed_endpoints,50506
guntur_crc,wire_length_um,228899
guntur_crc_1g25,bench_cycles,10000
guntur_crc_1g25,bench_latency_cycles,7
guntur_crc_1g25,bench_words_per_cycle,1
guntur_crc_1g25,bench_workload_from_ns,1876
guntur_crc_1g25,bench_workload_to_ns,5076
guntur_crc_1g25,cell_area_um2,3871.4
guntur_crc_1g25,core_area_um2,73898.2
guntur_crc_1g25,die_area_um2,74961.8
guntur_crc_1g25,excepted_endpoints,15882
guntur_crc_1g25,exceptions,19
guntur_crc_1g25,hold_slack_ns,0.006355
guntur_crc_1g25,max_delays_ns,5.6
guntur_crc_1g25,period_ns,0.8
guntur_crc_1g25,power_mw,165.265
guntur_crc_1g25,setup_slack_ns,0.031398
guntur_crc_1g25,synth_cells,18958
guntur_crc_1g25,timed_endpoints,50746
guntur_crc_1g25,wire_length_um,214465
guntur_crc_eco,bench_cycles,8833
guntur_crc_eco,bench_latency_cycles,7
guntur_crc_eco,bench_words_per_cycle,1
guntur_crc_eco,bench_workload_from_ns,1898
guntur_crc_eco,bench_workload_to_ns,5898
guntur_crc_eco,cell_area_um2,4259.97
guntur_crc_eco,core_area_um2,73898.2
guntur_crc_eco,die_area_um2,74961.8
guntur_crc_eco,excepted_endpoints,15642
guntur_crc_eco,exceptions,19
guntur_crc_eco,hold_slack_ns,0.003313
guntur_crc_eco,max_delays_ns,6
guntur_crc_eco,period_ns,1
guntur_crc_eco,power_mw,148.442
guntur_crc_eco,setup_slack_ns,0.051196
guntur_crc_eco,synth_cells,24677
guntur_crc_eco,timed_endpoints,50554
guntur_crc_eco,wire_length_um,235252
guntur_crc_gated,bench_cycles,8833
guntur_crc_gated,bench_latency_cycles,7
guntur_crc_gated,bench_words_per_cycle,1
guntur_crc_gated,bench_workload_from_ns,1898
guntur_crc_gated,bench_workload_to_ns,5898
guntur_crc_gated,cell_area_um2,3855.62
guntur_crc_gated,core_area_um2,73898.2
guntur_crc_gated,die_area_um2,74961.8
guntur_crc_gated,excepted_endpoints,15882
guntur_crc_gated,exceptions,19
guntur_crc_gated,hold_slack_ns,0.0013
guntur_crc_gated,max_delays_ns,6
guntur_crc_gated,period_ns,1
guntur_crc_gated,power_mw,132.045
guntur_crc_gated,setup_slack_ns,0.079022
guntur_crc_gated,synth_cells,18958
guntur_crc_gated,timed_endpoints,50746
guntur_crc_gated,wire_length_um,214918
