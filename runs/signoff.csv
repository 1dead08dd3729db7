name,figure,value
prach_lane,bench_corr_cycles,6103
prach_lane,cell_area_um2,3798.22
prach_lane,core_area_um2,14849.5
prach_lane,die_area_um2,15383.8
prach_lane,excepted_endpoints,320
prach_lane,exceptions,12
prach_lane,hold_slack_ns,0.007446
prach_lane,max_delays_ns,0.90422
prach_lane,period_ns,0.90422
prach_lane,power_mw,17.9972
prach_lane,setup_slack_ns,0.039613
prach_lane,synth_cells,20493
prach_lane,timed_endpoints,22186
prach_lane,wire_length_um,139528
prach_lane_dual,bench_corr_cycles,5375
prach_lane_dual,cell_area_um2,5006
prach_lane_dual,core_area_um2,16123.4
prach_lane_dual,die_area_um2,16680.2
prach_lane_dual,excepted_endpoints,320
prach_lane_dual,exceptions,12
prach_lane_dual,hold_slack_ns,0.010035
prach_lane_dual,max_delays_ns,0.90422
prach_lane_dual,period_ns,0.90422
prach_lane_dual,power_mw,20.8137
prach_lane_dual,setup_slack_ns,0.032293
prach_lane_dual,synth_cells,27675
prach_lane_dual,timed_endpoints,26528
prach_lane_dual,wire_length_um,190722
prach_top,bench_corr_cycles,6103
prach_top,cell_area_um2,8304.29
prach_top,core_area_um2,197105
prach_top,die_area_um2,199108
prach_top,excepted_endpoints,188
prach_top,exceptions,12
prach_top,hold_slack_ns,0.006587
prach_top,max_delays_ns,0.90422
prach_top,period_ns,0.90422
prach_top,power_mw,193.246
prach_top,setup_slack_ns,0.010358
prach_top,synth_cells,35382
prach_top,timed_endpoints,38926
prach_top,wire_length_um,1.09536e+06
