export PLATFORM        = asap7
export DESIGN_NAME     = fit_part
export DESIGN_NICKNAME = fit_part

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
PART_FLOW := $(PROJECT_DIR)/flow/fit_part
COMMON    := $(PROJECT_DIR)/flow/common

# SOURCES
# A wrapper with a cell-level model under flow/cells is read from there instead of rtl/.
PART_MODULES := fit_part ring_node part_regs desc_intake level_seq ptr_bounds crd_reader bitmap_pop \
                out_pack sram_256x64 sram_128x64 clock_gate clock_mux reset_sync sync_2ff
PART_SOURCES ?= $(PROJECT_DIR)/rtl/fit_pkg.sv \
                $(foreach m,$(PART_MODULES),$(firstword $(wildcard $(PROJECT_DIR)/flow/cells/$(m).v) $(PROJECT_DIR)/rtl/$(m).sv))
export VERILOG_FILES = $(PART_SOURCES)
export SDC_FILE      = $(PROJECT_DIR)/constraints/fit_part/flow.sdc

SRAMS := fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# LIBRARIES AND CORNERS
# The first threshold named gives the flops and clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT            = $(COMMON)/synth.tcl
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS              = -noabc
export SYNTH_REPEATABLE_BUILD  = 1
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# FLOORPLAN
# Outline from the placed cell area at 52% utilization, derived in the plan, section Partition outline.
export DIE_AREA  = 0 0 105 210
export CORE_AREA = 1.08 1.08 103.92 208.92
export FOOTPRINT_TCL      = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PART_FLOW)/tapcell.tcl
export PDN_TCL             = $(PART_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(COMMON)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(PART_FLOW)/place_repair.tcl

# REPAIR
# Slew was repaired to the limit on estimated wires, and 19 pins ended up to 78 ps over it once routed.
# At a margin of 20, 28 u_level_seq inputs still ended up to 341 ps against 320 (record 012).
export SLEW_MARGIN        = 35
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# RUNS
export OR_SEED = 7
