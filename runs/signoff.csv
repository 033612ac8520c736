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
