name,figure,value
rubicon_rot,bench_tile_cycles,12612
rubicon_rot,cell_area_um2,6631.6
rubicon_rot,core_area_um2,31371.5
rubicon_rot,die_area_um2,31371.5
rubicon_rot,excepted_endpoints,396
rubicon_rot,exceptions,26
rubicon_rot,hold_slack_ns,0.008838
rubicon_rot,max_delays_ns,14.941
rubicon_rot,period_ns,0.941
rubicon_rot,power_mw,78.9057
rubicon_rot,setup_slack_ns,0.028859
rubicon_rot,synth_cells,40165
rubicon_rot,timed_endpoints,32772
rubicon_rot,wire_length_um,234014
rubicon_rot-eco,bench_tile_cycles,12612
rubicon_rot-eco,cell_area_um2,6634.47
rubicon_rot-eco,core_area_um2,31371.5
rubicon_rot-eco,die_area_um2,31371.5
rubicon_rot-eco,excepted_endpoints,400
rubicon_rot-eco,exceptions,28
rubicon_rot-eco,hold_slack_ns,0.008737
rubicon_rot-eco,max_delays_ns,15.441
rubicon_rot-eco,period_ns,0.941
rubicon_rot-eco,power_mw,78.5537
rubicon_rot-eco,setup_slack_ns,0.011536
rubicon_rot-eco,synth_cells,41414
rubicon_rot-eco,timed_endpoints,32788
rubicon_rot-eco,wire_length_um,234481
rubicon_rot-metal,bench_tile_cycles,12612
rubicon_rot-metal,cell_area_um2,6730.81
rubicon_rot-metal,core_area_um2,31371.5
rubicon_rot-metal,die_area_um2,31371.5
rubicon_rot-metal,excepted_endpoints,404
rubicon_rot-metal,exceptions,30
rubicon_rot-metal,hold_slack_ns,0.008737
rubicon_rot-metal,max_delays_ns,15.441
rubicon_rot-metal,period_ns,0.941
rubicon_rot-metal,power_mw,78.57
rubicon_rot-metal,setup_slack_ns,0.011536
rubicon_rot-metal,synth_cells,41251
rubicon_rot-metal,timed_endpoints,32820
rubicon_rot-metal,wire_length_um,236006
rubicon_rot-recovery,bench_tile_cycles,12612
rubicon_rot-recovery,cell_area_um2,6631.6
rubicon_rot-recovery,core_area_um2,31371.5
rubicon_rot-recovery,die_area_um2,31371.5
rubicon_rot-recovery,excepted_endpoints,396
rubicon_rot-recovery,exceptions,26
rubicon_rot-recovery,hold_slack_ns,0.008737
rubicon_rot-recovery,max_delays_ns,14.941
rubicon_rot-recovery,period_ns,0.941
rubicon_rot-recovery,power_mw,78.5495
rubicon_rot-recovery,setup_slack_ns,0.011536
rubicon_rot-recovery,synth_cells,40165
rubicon_rot-recovery,timed_endpoints,32772
rubicon_rot-recovery,wire_length_um,234014
rubicon_rot-spares,bench_tile_cycles,12612
rubicon_rot-spares,cell_area_um2,6730.81
rubicon_rot-spares,core_area_um2,31371.5
rubicon_rot-spares,die_area_um2,31371.5
rubicon_rot-spares,excepted_endpoints,400
rubicon_rot-spares,exceptions,28
rubicon_rot-spares,hold_slack_ns,0.008737
rubicon_rot-spares,max_delays_ns,15.441
rubicon_rot-spares,period_ns,0.941
rubicon_rot-spares,power_mw,78.5544
rubicon_rot-spares,setup_slack_ns,0.011536
rubicon_rot-spares,synth_cells,41414
rubicon_rot-spares,timed_endpoints,32788
rubicon_rot-spares,wire_length_um,234932
rubicon_rot_fast,bench_tile_cycles,12612
rubicon_rot_fast,cell_area_um2,6654.05
rubicon_rot_fast,core_area_um2,31371.5
rubicon_rot_fast,die_area_um2,31371.5
rubicon_rot_fast,excepted_endpoints,396
rubicon_rot_fast,exceptions,26
rubicon_rot_fast,hold_slack_ns,0.007699
rubicon_rot_fast,max_delays_ns,14.888
rubicon_rot_fast,period_ns,0.888
rubicon_rot_fast,power_mw,83.4077
rubicon_rot_fast,setup_slack_ns,0.026586
rubicon_rot_fast,synth_cells,40888
rubicon_rot_fast,timed_endpoints,32772
rubicon_rot_fast,wire_length_um,233449
rubicon_rot_fast-eco,bench_tile_cycles,12612
rubicon_rot_fast-eco,cell_area_um2,6656.92
rubicon_rot_fast-eco,core_area_um2,31371.5
rubicon_rot_fast-eco,die_area_um2,31371.5
rubicon_rot_fast-eco,excepted_endpoints,400
rubicon_rot_fast-eco,exceptions,28
rubicon_rot_fast-eco,hold_slack_ns,0.00769
rubicon_rot_fast-eco,max_delays_ns,15.388
rubicon_rot_fast-eco,period_ns,0.888
rubicon_rot_fast-eco,power_mw,83.1695
rubicon_rot_fast-eco,setup_slack_ns,0.011095
rubicon_rot_fast-eco,synth_cells,40282
rubicon_rot_fast-eco,timed_endpoints,32788
rubicon_rot_fast-eco,wire_length_um,234415
rubicon_rot_fast-metal,bench_tile_cycles,12612
rubicon_rot_fast-metal,cell_area_um2,6753.27
rubicon_rot_fast-metal,core_area_um2,31371.5
rubicon_rot_fast-metal,die_area_um2,31371.5
rubicon_rot_fast-metal,excepted_endpoints,404
rubicon_rot_fast-metal,exceptions,30
rubicon_rot_fast-metal,hold_slack_ns,0.008021
rubicon_rot_fast-metal,max_delays_ns,15.388
rubicon_rot_fast-metal,period_ns,0.888
rubicon_rot_fast-metal,power_mw,83.1928
rubicon_rot_fast-metal,setup_slack_ns,0.01105
rubicon_rot_fast-metal,synth_cells,40283
rubicon_rot_fast-metal,timed_endpoints,32828
rubicon_rot_fast-metal,wire_length_um,236647
rubicon_rot_fast-recovery,bench_tile_cycles,12612
rubicon_rot_fast-recovery,cell_area_um2,6654.05
rubicon_rot_fast-recovery,core_area_um2,31371.5
rubicon_rot_fast-recovery,die_area_um2,31371.5
rubicon_rot_fast-recovery,excepted_endpoints,396
rubicon_rot_fast-recovery,exceptions,26
rubicon_rot_fast-recovery,hold_slack_ns,0.007694
rubicon_rot_fast-recovery,max_delays_ns,14.888
rubicon_rot_fast-recovery,period_ns,0.888
rubicon_rot_fast-recovery,power_mw,83.1636
rubicon_rot_fast-recovery,setup_slack_ns,0.011095
rubicon_rot_fast-recovery,synth_cells,40888
rubicon_rot_fast-recovery,timed_endpoints,32772
rubicon_rot_fast-recovery,wire_length_um,233449
rubicon_rot_fast-spares,bench_tile_cycles,12612
rubicon_rot_fast-spares,cell_area_um2,6753.27
rubicon_rot_fast-spares,core_area_um2,31371.5
rubicon_rot_fast-spares,die_area_um2,31371.5
rubicon_rot_fast-spares,excepted_endpoints,400
rubicon_rot_fast-spares,exceptions,28
rubicon_rot_fast-spares,hold_slack_ns,0.007695
rubicon_rot_fast-spares,max_delays_ns,15.388
rubicon_rot_fast-spares,period_ns,0.888
rubicon_rot_fast-spares,power_mw,83.1705
rubicon_rot_fast-spares,setup_slack_ns,0.01105
rubicon_rot_fast-spares,synth_cells,40282
rubicon_rot_fast-spares,timed_endpoints,32788
rubicon_rot_fast-spares,wire_length_um,234864
rubicon_rot_lp,bench_tile_cycles,12612
rubicon_rot_lp,cell_area_um2,6714.95
rubicon_rot_lp,core_area_um2,31371.5
rubicon_rot_lp,die_area_um2,31371.5
rubicon_rot_lp,excepted_endpoints,404
rubicon_rot_lp,exceptions,30
rubicon_rot_lp,hold_slack_ns,0.007923
rubicon_rot_lp,max_delays_ns,15.441
rubicon_rot_lp,period_ns,0.941
rubicon_rot_lp,power_mw,58.7555
rubicon_rot_lp,setup_slack_ns,0.009511
rubicon_rot_lp,synth_cells,40356
rubicon_rot_lp,timed_endpoints,32824
rubicon_rot_lp,wire_length_um,234773
rubicon_rot_lp_fast,bench_tile_cycles,12612
rubicon_rot_lp_fast,cell_area_um2,6757.68
rubicon_rot_lp_fast,core_area_um2,31371.5
rubicon_rot_lp_fast,die_area_um2,31371.5
rubicon_rot_lp_fast,excepted_endpoints,404
rubicon_rot_lp_fast,exceptions,30
rubicon_rot_lp_fast,hold_slack_ns,0.009011
rubicon_rot_lp_fast,max_delays_ns,15.388
rubicon_rot_lp_fast,period_ns,0.888
rubicon_rot_lp_fast,power_mw,62.0091
rubicon_rot_lp_fast,setup_slack_ns,0.011183
rubicon_rot_lp_fast,synth_cells,40541
rubicon_rot_lp_fast,timed_endpoints,32824
rubicon_rot_lp_fast,wire_length_um,235942
