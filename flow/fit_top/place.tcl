# SETUP REPAIR
# Ideal clocks give no useful hold picture yet, so hold waits for the clock tree. The pass is bounded to keep the
# stage short.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 300

# SUPPLIES
# Buffers added since the power grid need their supply pins connected.
global_connect
