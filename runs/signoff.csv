name,figure,value
fit_part,bench_bist_cycles,5140
fit_part,bench_lane_coords_per_cycle,7.53
fit_part,bench_short_row_coords_per_cycle,1.55
fit_part,cell_area_um2,8550.66
fit_part,core_area_um2,20942.3
fit_part,die_area_um2,21632
fit_part,excepted_endpoints,6196
fit_part,exceptions,16
fit_part,hold_slack_ns,0.004843
fit_part,max_delays_ns,1.25
fit_part,period_ns,1.25
fit_part,power_mw,36.1653
fit_part,setup_slack_ns,-0.01514
fit_part,synth_cells,50906
fit_part,timed_endpoints,61933
fit_part,wire_length_um,432473
