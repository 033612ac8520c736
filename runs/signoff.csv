name,figure,value
nba_slice,cell_area_um2,7057.57
nba_slice,core_area_um2,29853.1
nba_slice,die_area_um2,29853.1
nba_slice,excepted_endpoints,2
nba_slice,exceptions,4
nba_slice,hold_slack_ns,0.008248
nba_slice,period_ns,0.6896
nba_slice,power_mw,98.0974
nba_slice,setup_slack_ns,0.00857
nba_slice,synth_cells,38983
nba_slice,timed_endpoints,36908
nba_slice,wire_length_um,510725
nba_top,bench_dot_rate,0.9852
nba_top,cell_area_um2,8733.19
nba_top,core_area_um2,375394
nba_top,die_area_um2,378283
nba_top,excepted_endpoints,24
nba_top,exceptions,12
nba_top,hold_slack_ns,0.001692
nba_top,max_delays_ns,0.6896
nba_top,period_ns,0.6896
nba_top,power_mw,826.758
nba_top,setup_slack_ns,0.00166
nba_top,synth_cells,26915
nba_top,timed_endpoints,60236
nba_top,wire_length_um,1.78216e+06
