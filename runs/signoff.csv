name,figure,value
nba_slice,cell_area_um2,7042.96
nba_slice,core_area_um2,29853.1
nba_slice,die_area_um2,29853.1
nba_slice,excepted_endpoints,2
nba_slice,exceptions,4
nba_slice,hold_slack_ns,0.010065
nba_slice,period_ns,0.6896
nba_slice,power_mw,97.1868
nba_slice,setup_slack_ns,0.000311
nba_slice,synth_cells,39469
nba_slice,timed_endpoints,36904
nba_slice,wire_length_um,499252
nba_top,bench_dot_rate,0.9852
nba_top,cell_area_um2,8602.64
nba_top,core_area_um2,375394
nba_top,die_area_um2,378283
nba_top,excepted_endpoints,24
nba_top,exceptions,12
nba_top,hold_slack_ns,0.004121
nba_top,max_delays_ns,0.6896
nba_top,period_ns,0.6896
nba_top,power_mw,826.482
nba_top,setup_slack_ns,0.002207
nba_top,synth_cells,26745
nba_top,timed_endpoints,60234
nba_top,wire_length_um,1.74467e+06
