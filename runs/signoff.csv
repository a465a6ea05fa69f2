name,figure,value
vote_tile,bench_cycles,110896
vote_tile,bench_worst_cycles_per_edge,3
vote_tile,cell_area_um2,6101.38
vote_tile,core_area_um2,13826.6
vote_tile,die_area_um2,14379.3
vote_tile,excepted_endpoints,0
vote_tile,exceptions,2
vote_tile,hold_slack_ns,0.012687
vote_tile,period_ns,1
vote_tile,setup_slack_ns,0.017531
vote_tile,synth_cells,35902
vote_tile,timed_endpoints,31438
vote_tile,wire_length_um,381368
