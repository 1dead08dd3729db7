name,figure,value
prach_lane,bench_corr_cycles,6103
prach_lane,cell_area_um2,3847.22
prach_lane,core_area_um2,14849.5
prach_lane,die_area_um2,15383.8
prach_lane,excepted_endpoints,320
prach_lane,exceptions,12
prach_lane,hold_slack_ns,0.006413
prach_lane,max_delays_ns,0.90422
prach_lane,period_ns,0.90422
prach_lane,power_mw,26.7526
prach_lane,setup_slack_ns,0.040189
prach_lane,synth_cells,20143
prach_lane,timed_endpoints,22186
prach_lane,wire_length_um,141798
