name,figure,value
eggplant_fpd,bench_cycles,109066
eggplant_fpd,bench_worst_cycles_per_edge,3
eggplant_fpd,cell_area_um2,3324.49
eggplant_fpd,core_area_um2,155592
eggplant_fpd,die_area_um2,157314
eggplant_fpd,excepted_endpoints,296
eggplant_fpd,exceptions,7
eggplant_fpd,hold_slack_ns,0.003639
eggplant_fpd,max_delays_ns,16
eggplant_fpd,period_ns,1
eggplant_fpd,power_mw,146.185
eggplant_fpd,setup_slack_ns,0.04547
eggplant_fpd,synth_cells,16527
eggplant_fpd,timed_endpoints,23352
eggplant_fpd,wire_length_um,332110
eggplant_fpd_eco,bench_cycles,109066
eggplant_fpd_eco,bench_worst_cycles_per_edge,3
eggplant_fpd_eco,cell_area_um2,3324.49
eggplant_fpd_eco,core_area_um2,155592
eggplant_fpd_eco,die_area_um2,157314
eggplant_fpd_eco,excepted_endpoints,296
eggplant_fpd_eco,exceptions,7
eggplant_fpd_eco,hold_slack_ns,0.003639
eggplant_fpd_eco,max_delays_ns,16
eggplant_fpd_eco,period_ns,1
eggplant_fpd_eco,power_mw,146.228
eggplant_fpd_eco,setup_slack_ns,0.04547
eggplant_fpd_eco,synth_cells,16527
eggplant_fpd_eco,timed_endpoints,23352
eggplant_fpd_eco,wire_length_um,332110
verifier,bench_cycles,109066
verifier,bench_worst_cycles_per_edge,3
verifier,cell_area_um2,7634.34
verifier,core_area_um2,23900.6
verifier,die_area_um2,24581.1
verifier,excepted_endpoints,0
verifier,exceptions,2
verifier,hold_slack_ns,0.003378
verifier,period_ns,1
verifier,power_mw,34.95
verifier,setup_slack_ns,0.027427
verifier,synth_cells,41956
verifier,timed_endpoints,43162
verifier,wire_length_um,675874
vote_tile,bench_cycles,109066
vote_tile,bench_worst_cycles_per_edge,3
vote_tile,cell_area_um2,6035.43
vote_tile,core_area_um2,14716.3
vote_tile,die_area_um2,15286.8
vote_tile,excepted_endpoints,0
vote_tile,exceptions,2
vote_tile,hold_slack_ns,0.004152
vote_tile,period_ns,1
vote_tile,power_mw,25.6458
vote_tile,setup_slack_ns,0.017472
vote_tile,synth_cells,34897
vote_tile,timed_endpoints,32168
vote_tile,wire_length_um,392467
vote_tile_eco,bench_cycles,109066
vote_tile_eco,bench_worst_cycles_per_edge,3
vote_tile_eco,cell_area_um2,6107.82
vote_tile_eco,changed_cells_pct,3.7894
vote_tile_eco,core_area_um2,14716.3
vote_tile_eco,die_area_um2,15286.8
vote_tile_eco,excepted_endpoints,0
vote_tile_eco,exceptions,2
vote_tile_eco,hold_slack_ns,0.004156
vote_tile_eco,period_ns,1
vote_tile_eco,power_mw,25.6564
vote_tile_eco,setup_slack_ns,0.012253
vote_tile_eco,synth_cells,35248
vote_tile_eco,timed_endpoints,32134
vote_tile_eco,wire_length_um,401490
