name,figure,value
fit_part,bench_bist_cycles,5140
fit_part,bench_lane_coords_per_cycle,7.5
fit_part,bench_short_row_coords_per_cycle,1.54
fit_part,cell_area_um2,8715.5
fit_part,core_area_um2,21347.7
fit_part,die_area_um2,22050
fit_part,excepted_endpoints,6468
fit_part,exceptions,18
fit_part,hold_slack_ns,0.007116
fit_part,max_delays_ns,11.25
fit_part,period_ns,1.25
fit_part,power_mw,36.3552
fit_part,setup_slack_ns,0.010715
fit_part,synth_cells,50841
fit_part,timed_endpoints,63582
fit_part,wire_length_um,414762
fit_top,bench_bist_cycles,5140
fit_top,bench_lane_coords_per_cycle,7.5
fit_top,bench_short_row_coords_per_cycle,1.54
fit_top,cell_area_um2,6342.77
fit_top,core_area_um2,237082
fit_top,die_area_um2,239708
fit_top,excepted_endpoints,20062
fit_top,exceptions,39
fit_top,hold_slack_ns,0.014982
fit_top,max_delays_ns,11.25
fit_top,period_ns,1.25
fit_top,power_mw,304.671
fit_top,setup_slack_ns,0.017401
fit_top,synth_cells,20815
fit_top,timed_endpoints,46900
fit_top,wire_length_um,893819
