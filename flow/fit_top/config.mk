export DESIGN_NAME     = fit_top
export DESIGN_NICKNAME = fit_top
export PLATFORM        = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TOP_FLOW_DIR = $(TOP_ROOT)/flow/fit_top
export TOP_COMMON_DIR = $(TOP_ROOT)/flow/common

# PARTITION VIEWS
export PART_LEF      ?= $(TOP_ROOT)/build/fit_part/views/fit_part.lef
export PART_LIB_SLOW ?= $(TOP_ROOT)/build/fit_part/views/fit_part_slow.lib
export PART_LIB_FAST ?= $(TOP_ROOT)/build/fit_part/views/fit_part_fast.lib

export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB_SLOW)

# SYNTHESIS
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export ADDER_MAP_FILE       =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export TOP_SYNTH_DIR       ?= $(TOP_ROOT)/build/fit_top/synth
export SYNTH_NETLIST_FILES  = $(TOP_SYNTH_DIR)/fit_top.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(TOP_ROOT)/constraints/fit_top/flow.sdc

# CORNERS
# The partition's views come one corner a file, written in separate sessions.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)

# FLOORPLAN
# Outline for a partition of 105 x 210 um, derived in the plan, section Top outline and strip.
export DIE_AREA            = 0 0 921.6 260.1
export CORE_AREA           = 1.026 1.08 920.516 259.08
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/floorplan.tcl
# The scan swap comes after the flow's own floorplan repair, which would otherwise size against the unbuffered
# scan_en net with wire-load models.
export POST_FLOORPLAN_TCL  = $(TOP_COMMON_DIR)/scan_swap.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TOP_CHANNEL_UM      = 9.5
export TOP_STRIP_MIN_UM    = 45

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The top's own chains are stitched by location once the cells have their places. The partition segments pass
# through the partitions and are wired in the RTL.
export POST_GLOBAL_PLACE_TCL  = $(TOP_COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/place.tcl
export PLACE_DENSITY          = 0.45
# Routed long nets came out slower than their estimates (run top-5: 308 slew misses after routing), so slew and
# capacitance are repaired with margin at every stage.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
export NUM_CORES             ?= 4

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
