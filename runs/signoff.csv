name,figure,value
rubicon_rot,bench_tile_cycles,12612
rubicon_rot,cell_area_um2,6613.91
rubicon_rot,core_area_um2,31371.5
rubicon_rot,die_area_um2,31371.5
rubicon_rot,excepted_endpoints,396
rubicon_rot,exceptions,26
rubicon_rot,hold_slack_ns,0.010258
rubicon_rot,max_delays_ns,14.941
rubicon_rot,period_ns,0.941
rubicon_rot,power_mw,78.7034
rubicon_rot,setup_slack_ns,0.030452
rubicon_rot,synth_cells,40024
rubicon_rot,timed_endpoints,32796
rubicon_rot,wire_length_um,228230
