# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is marked built, so the SDC is
# read again. The flow has dropped SDC_FILE by now, so its path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# BALANCE
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# PARTITION CHAIN PORTS
# The partition chain nets stay untouched (place.tcl). Released to hold repair, they took buffers that legalization
# moved into the strip, and global routing overflowed over u_part0 again. Their hold at the partition pins is left
# to the partition.

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold, with its margin, at the fast one.
repair_timing_helper -setup
# About 2,300 data inputs (resp_data and desc_data into the partition slices) reach registers that the fast corner
# clocks after the mean arrival that their budgets count from, so hold takes more buffers than the stock ceiling.
# Hold repair may spend setup slack down to 20 ps. Held to the setup repair's 50 ps, it left 2,832 endpoints short,
# the worst -20.8 ps on resp_data into u_resp_fanout.in_data, in a first start of run top-9.
repair_timing_helper -hold -max_buffer_percent 60 -setup_margin 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
