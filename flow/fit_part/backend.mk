include $(dir $(DESIGN_CONFIG))config.mk

# The stages from the clock tree on read this file, so that a change here reruns none of the
# stages up to placement.

# CLOCK TREE
# LVT buffers, like the flops. The timing repair after the tree is the part's own, because the
# SDC has to be read again once the tree is built.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PART_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(PART_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PART_FLOW_SDC          = $(SDC_FILE)

# REPAIR AFTER THE TREE
# Routed wires took 21 ps of setup from what the tree's repair left in the first route, and
# 35 ps at the clock-gate enables of the second (+20 at global route, -15.1 ps routed), so that
# repair kept 40 ps in hand; run part-9 still ended at +28.2 ps at global route and -3.7 ps routed,
# so it keeps 50.
export SETUP_SLACK_MARGIN = 50

# REPORTS
# The ring budgets refer to a pin behind the test_mode clock mux, where report_checks -from
# never ends, so the flow's own metric reports are skipped.
export SKIP_REPORT_METRICS = 1

# FINISH
export POST_FINAL_REPORT_TCL = $(PART_FLOW)/final_report.tcl
