name,figure,value
ogu,bench_lanes,4
ogu,bench_tile_cycles,2073
ogu,cell_area_um2,6234.76
ogu,core_area_um2,27968.5
ogu,die_area_um2,29524.5
ogu,excepted_endpoints,19952
ogu,exceptions,14
ogu,hold_slack_ns,0.00476
ogu,max_delays_ns,14.667
ogu,period_ns,0.889
ogu,power_mw,31.7261
ogu,setup_slack_ns,0.003512
ogu,synth_cells,39222
ogu,tile_cycle_margin,327
ogu,timed_endpoints,38878
ogu,wire_length_um,425048
ogu_fast,bench_lanes,4
ogu_fast,bench_tile_cycles,2073
ogu_fast,cell_area_um2,6382.6
ogu_fast,core_area_um2,27968.5
ogu_fast,die_area_um2,29524.5
ogu_fast,excepted_endpoints,19952
ogu_fast,exceptions,14
ogu_fast,hold_slack_ns,0.005044
ogu_fast,max_delays_ns,14.578
ogu_fast,period_ns,0.8
ogu_fast,power_mw,35.2618
ogu_fast,setup_slack_ns,0.003977
ogu_fast,synth_cells,39222
ogu_fast,tile_cycle_margin,327
ogu_fast,timed_endpoints,38878
ogu_fast,wire_length_um,431003
ogu_fast_pair,bench_lanes,4
ogu_fast_pair,bench_tile_cycles_0,2073
ogu_fast_pair,bench_tile_cycles_1,2097
ogu_fast_pair,cell_area_um2,57.5618
ogu_fast_pair,core_area_um2,66312.2
ogu_fast_pair,die_area_um2,66583.9
ogu_fast_pair,excepted_endpoints,16
ogu_fast_pair,exceptions,9
ogu_fast_pair,hold_slack_ns,0.000726
ogu_fast_pair,max_delays_ns,12.578
ogu_fast_pair,period_ns,0.8
ogu_fast_pair,power_mw,70.8079
ogu_fast_pair,setup_slack_ns,0.002296
ogu_fast_pair,synth_cells,2
ogu_fast_pair,timed_endpoints,1178
ogu_fast_pair,wire_length_um,9256.58
ogu_pair,bench_lanes,4
ogu_pair,bench_tile_cycles_0,2074
ogu_pair,bench_tile_cycles_1,2098
ogu_pair,cell_area_um2,56.6433
ogu_pair,core_area_um2,66312.2
ogu_pair,die_area_um2,66583.9
ogu_pair,excepted_endpoints,16
ogu_pair,exceptions,9
ogu_pair,hold_slack_ns,0.011109
ogu_pair,max_delays_ns,12.667
ogu_pair,period_ns,0.889
ogu_pair,power_mw,63.652
ogu_pair,setup_slack_ns,0.013086
ogu_pair,synth_cells,2
ogu_pair,timed_endpoints,1178
ogu_pair,wire_length_um,9265.13
