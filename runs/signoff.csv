name,figure,value
fit_part,bench_bist_cycles,5140
fit_part,bench_lane_coords_per_cycle,7.53
fit_part,bench_short_row_coords_per_cycle,1.55
fit_part,cell_area_um2,8475.89
fit_part,core_area_um2,21347.7
fit_part,die_area_um2,22050
fit_part,excepted_endpoints,6428
fit_part,exceptions,18
fit_part,hold_slack_ns,0.00264
fit_part,max_delays_ns,11.25
fit_part,period_ns,1.25
fit_part,power_mw,35.9667
fit_part,setup_slack_ns,0.021939
fit_part,synth_cells,50509
fit_part,timed_endpoints,62067
fit_part,wire_length_um,408417
