include $(dir $(DESIGN_CONFIG))config.mk

# The stages from the clock tree on read this file, so a change here reruns nothing up to placement.

# CLOCK TREE
# The trunk, its taps and the tree builder's arguments come from the PRE hook.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_SDC                = $(SDC_FILE)

# REPAIR
# Repair aims 50 ps past zero. In run top-8 the flow's constraints read -4.3 ps at global route where the sign-off
# constraints read -41.6 ps, and routing took 18 ps more; the partition's repair aims 40.
# Hold aims 25 ps past zero: at 15, two input ports straight into registers ended 3.3 ps (slow corner) and 1.5 ps
# (fast corner) short after routing in run top-7.
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN  = 25
export TNS_END_PERCENT    = 100

# REPORTS
# The ring budgets refer to a pin behind the test_mode clock mux, where report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route.tcl
# The router puts the most critical nets on the upper layers, whose resistance per um is a third of M2's. On the
# clock-tree database of run top-7, before any repair, this took the worst setup slack in func from -189 ps to
# -104 ps and the failing endpoints from 1,196 to 593 (the strip-long broadcasts and lane_ready fan-outs).
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl
# Timing repair at global route would take out repeaters of the strip-long broadcasts (run top-5, 72 buffers), which
# the slew repair after it must then put back.
export SKIP_BUFFER_REMOVAL = 1
# ASAP7's technology LEF has no antenna rules, so check_antennas and the repair see nothing at either level, and
# the partition's abstract needs no antenna values added here.

# FINISH
# M8 and M9 get resistance before the report and each corner reads the extracted parasitics itself.
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_corners.tcl

# The routed partition's GDS is merged into the top's. Without it the merge stops.
export PART_GDS ?= $(TOP_ROOT)/build/fit_part/views/fit_part.gds
export ADDITIONAL_GDS = $(PART_GDS)
