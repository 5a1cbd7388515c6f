name,figure,value
ogu,bench_lanes,4
ogu,bench_tile_cycles,2073
ogu,cell_area_um2,6252.88
ogu,core_area_um2,27968.5
ogu,die_area_um2,29524.5
ogu,excepted_endpoints,5604
ogu,exceptions,15
ogu,hold_slack_ns,0.005023
ogu,max_delays_ns,14.667
ogu,period_ns,0.889
ogu,power_mw,31.7638
ogu,setup_slack_ns,0.006574
ogu,synth_cells,39070
ogu,tile_cycle_margin,327
ogu,timed_endpoints,31706
ogu,wire_length_um,429616
ogu_pair,bench_lanes,4
ogu_pair,bench_tile_cycles_0,2074
ogu_pair,bench_tile_cycles_1,2098
ogu_pair,cell_area_um2,65.5371
ogu_pair,core_area_um2,66312.2
ogu_pair,die_area_um2,66583.9
ogu_pair,excepted_endpoints,16
ogu_pair,exceptions,9
ogu_pair,hold_slack_ns,0.008734
ogu_pair,max_delays_ns,12.667
ogu_pair,period_ns,0.889
ogu_pair,power_mw,63.7679
ogu_pair,setup_slack_ns,0.020421
ogu_pair,synth_cells,2
ogu_pair,timed_endpoints,1178
ogu_pair,wire_length_um,9277.52
