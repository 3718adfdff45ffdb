# SLEW AFTER TIMING REPAIR
# The flow repairs slew before timing at global route. In run top-5, timing repair then took out 72 buffers, and the
# strip-long descriptor broadcasts left the stage at up to 700 ps of slew (an INVx5 driving part_desc_data[18] over
# 290 um to three partitions), which routing carried to sign-off. Slew and capacitance are repaired again here, on
# the global routes, once timing repair is done, and the moved cells are routed again.
# In run top-7 the routed wires came out slower than their global-route estimates: 8 pins ended over the 320 ps limit,
# worst 371 ps, after this repair had left none at a margin of 20%. The repair here works to a 35% margin, about the
# ratio of routed to estimated slew on those pins.
global_route -start_incremental
estimate_parasitics -global_routing
set ::env(SLEW_MARGIN) 35
repair_design_helper
detailed_placement
global_route -end_incremental
global_connect

# TIMING AFTER THE SLEW REPAIR
# In run top-8 nothing repaired timing after the slew repair, and the stage ended at -66.0 ps. A setup repair at
# the end of that round found nothing in a trial on the same database, and the stage still ended at -4.3 ps once the
# moved cells were legalized and their nets routed again, so setup and hold are repaired in a round of their own on
# the new routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 60 -setup_margin 20
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
