# SETUP REPAIR
# The pass is bounded so that the placement stage fits in CI. Hold is left to the clock tree
# stage, since ideal clocks give the wrong hold picture.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 300 -max_utilization 60

# SUPPLIES
# Buffers added since the power grid need their supply pins connected.
global_connect
