# FIT_TOP
TOP_BUILD      := $(CURDIR)/build/fit_top
TOP_RESULTS    := $(TOP_BUILD)/results/asap7/fit_top/base
TOP_STAMPS     := $(TOP_BUILD)/stamps
TOP_STAGE      := flow/common/stage.sh
TOP_PART_VIEWS ?= $(CURDIR)/build/fit_part/views
TOP_CORES      ?= $(if $(NUM_CORES),$(NUM_CORES),4)

# A wrapper with a cell-level model under flow/cells is read from there instead of rtl/.
TOP_MODULES := fit_top desc_steer refill_arb resp_fanout lane_merge top_regs bist_ctrl ring_node \
               clock_gate clock_mux reset_sync sync_2ff
TOP_RTL     ?= $(CURDIR)/rtl/fit_pkg.sv \
               $(foreach m,$(TOP_MODULES),$(firstword $(wildcard $(CURDIR)/flow/cells/$(m).v) $(CURDIR)/rtl/$(m).sv))

# The platform overwrites DONT_USE_CELLS from its own config, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after synthesis.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_VIEWS := $(TOP_PART_VIEWS)/fit_part.lef $(TOP_PART_VIEWS)/fit_part_slow.lib $(TOP_PART_VIEWS)/fit_part_fast.lib
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/fit_top/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_RTL='$(TOP_RTL)' TOP_SYNTH_DIR=$(TOP_BUILD)/synth \
  PART_LEF=$(word 1,$(TOP_VIEWS)) PART_LIB_SLOW=$(word 2,$(TOP_VIEWS)) PART_LIB_FAST=$(word 3,$(TOP_VIEWS))

TOP_FLOORPLAN_FILES := flow/fit_top/config.mk flow/fit_top/floorplan.tcl flow/fit_top/pins.tcl \
  flow/fit_top/tapcell.tcl flow/fit_top/pdn.tcl flow/common/scan_swap.tcl constraints/fit_top/flow.sdc
TOP_PLACE_FILES := flow/fit_top/place.tcl flow/common/scan_stitch.tcl

.PHONY: synth-top floorplan-top place-top power-sources-top early-top check-floorplan-top check-floorplan-top-fails

synth-top:
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAGE) $(TOP_STAMPS)/synth.stamp $(addprefix -i ,$(TOP_RTL) $(word 2,$(TOP_VIEWS))) \
	  -i flow/fit_top/synth.tcl -s "$(TOP_DONT_USE)" -r $(TOP_BUILD)/synth/fit_top.v -- \
	  bash -c "$(TOP_ORFS) run-yosys RUN_YOSYS_ARGS='-c $(CURDIR)/flow/fit_top/synth.tcl' \
	    > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }"
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/synth/stat.txt

# The netlist enters the flow through SYNTH_NETLIST_FILES, which the flow copies in as its own synthesis.
floorplan-top: synth-top
	@$(TOP_STAGE) $(TOP_STAMPS)/floorplan.stamp -i $(TOP_BUILD)/synth/fit_top.v $(addprefix -i ,$(TOP_VIEWS)) \
	  $(addprefix -i ,$(TOP_FLOORPLAN_FILES)) -s "$(TOP_CORES)" -r $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_ORFS) do-yosys do-1_synth do-floorplan

place-top: floorplan-top
	@$(TOP_STAGE) $(TOP_STAMPS)/place.stamp -i $(TOP_STAMPS)/floorplan.stamp \
	  $(addprefix -i ,$(TOP_PLACE_FILES)) -s "$(TOP_CORES)" -r $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_ORFS) do-place
	@cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb

# The generated list is committed with its generator. Rerun it after a change of outline or grid.
power-sources-top: floorplan-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fit_top/power_sources.tcl \
	  TOP_POWER_SOURCES=$(CURDIR)/flow/fit_top/power_sources.toml

early-top: place-top
	$(TOP_YOSYS) signoff run signoff/fit_top.toml --early $(TOP_BUILD)/placed.odb

check-floorplan-top:
	FLOORPLAN_DB=$(TOP_BUILD)/placed.odb FLOORPLAN_CONFIG=flow/fit_top/config.mk \
	  openroad -exit -no_init -no_splash flow/fit_top/check_floorplan.tcl

# The same check on signal routing up to M8 must fail.
check-floorplan-top-fails:
	@mkdir -p $(TOP_BUILD)/broken
	@sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M8/' flow/fit_top/config.mk > $(TOP_BUILD)/broken/config.mk
	@if FLOORPLAN_DB=$(TOP_BUILD)/placed.odb FLOORPLAN_CONFIG=$(TOP_BUILD)/broken/config.mk \
	    openroad -exit -no_init -no_splash flow/fit_top/check_floorplan.tcl > $(TOP_BUILD)/broken/check.log 2>&1; then \
	  echo "check_floorplan passed a broken setting"; exit 1; \
	else grep FAIL $(TOP_BUILD)/broken/check.log; echo "check_floorplan failed as it should"; fi

# FIT_TOP BACK END
# From the clock tree on, the flow reads backend.mk, so a change there reruns nothing up to placement. The back
# end runs on eight threads, pinned so that runs repeat.
TOP_BACK_CORES ?= 8
TOP_ORFS_BACK = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/fit_top/backend.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_BACK_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_RTL='$(TOP_RTL)' TOP_SYNTH_DIR=$(TOP_BUILD)/synth \
  PART_LEF=$(word 1,$(TOP_VIEWS)) PART_LIB_SLOW=$(word 2,$(TOP_VIEWS)) PART_LIB_FAST=$(word 3,$(TOP_VIEWS)) \
  PART_GDS=$(TOP_PART_VIEWS)/fit_part.gds
TOP_LOGS := $(TOP_BUILD)/logs/asap7/fit_top/base
TOP_CTS_FILES   := flow/fit_top/backend.mk flow/fit_top/cts.tcl flow/fit_top/cts_repair.tcl \
  flow/fit_top/clock_balance.tcl constraints/fit_top/flow.sdc
TOP_GRT_FILES   := flow/fit_top/backend.mk flow/fit_top/global_route.tcl flow/fit_top/global_route_post.tcl
TOP_FINAL_FILES := flow/fit_top/backend.mk flow/fit_top/final_report.tcl flow/fit_top/final_corners.tcl
TOP_VIEW_FILES  := flow/fit_top/views.sh flow/fit_top/views.tcl $(wildcard constraints/fit_top/*.sdc)

.PHONY: cts-top grt-top route-top final-top views-top signoff-top
cts-top: place-top
	@$(TOP_STAGE) $(TOP_STAMPS)/cts.stamp -i $(TOP_STAMPS)/place.stamp $(addprefix -i ,$(TOP_CTS_FILES)) \
	  -s "$(TOP_BACK_CORES)" -r $(TOP_RESULTS)/4_cts.odb -- $(TOP_ORFS_BACK) do-cts

grt-top: cts-top
	@$(TOP_STAGE) $(TOP_STAMPS)/grt.stamp -i $(TOP_STAMPS)/cts.stamp $(addprefix -i ,$(TOP_GRT_FILES)) \
	  -s "$(TOP_BACK_CORES)" -r $(TOP_RESULTS)/5_1_grt.odb -- $(TOP_ORFS_BACK) do-grt

route-top: grt-top
	@$(TOP_STAGE) $(TOP_STAMPS)/route.stamp -i $(TOP_STAMPS)/grt.stamp -i flow/fit_top/backend.mk \
	  -s "$(TOP_BACK_CORES)" -r $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP_ORFS_BACK) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The partition's GDS is merged into the top's, so the top's layout follows it.
final-top: route-top
	@$(TOP_STAGE) $(TOP_STAMPS)/final.stamp -i $(TOP_STAMPS)/route.stamp -i $(TOP_PART_VIEWS)/fit_part.gds \
	  $(addprefix -i ,$(TOP_FINAL_FILES)) -s "$(TOP_BACK_CORES)" \
	  -r $(TOP_RESULTS)/6_final.odb -r $(TOP_RESULTS)/6_final.gds -- $(TOP_ORFS_BACK) do-finish do-gds
	@head -3 $(TOP_BUILD)/reports/asap7/fit_top/base/6_final_corners.rpt

# ECO ON THE ROUTED DATABASE
# flow/fit_top/eco.tcl repairs the routed top on its extracted parasitics against the partition's views, and writes
# the fill database of a flow variant, whose final stage then extracts and reports it. The nets that a round
# touches are timed on placement estimates, and on run top-9 the routed result read 64 ps less setup slack than
# the round's estimate (+20.5 ps estimated, -43.6 ps routed), so each round starts from the previous round's
# extracted wires: eco1 from the flow's final stage, eco2 from eco1, and eco from eco2. The third round also
# rebuilds the broadcast trees that reach a partition input under 60 ps of setup slack (flow/fit_top/broadcast.tcl):
# on run top-11 the first two rounds, which only resize and add buffers, left the broadcasts 52.6 ps short. The
# variant eco's results are the top's hand-off.
TOP_FINAL     := $(TOP_BUILD)/results/asap7/fit_top/eco
TOP_ECO_FILES := flow/fit_top/eco.tcl flow/fit_top/broadcast.tcl flow/common/eco.tcl $(TOP_FINAL_FILES)
TOP_ECO_ARGS   = RUN_SCRIPT=$(CURDIR)/flow/fit_top/eco.tcl
TOP_ECO_ROUND  = $(TOP_ORFS_BACK) run $(TOP_ECO_ARGS) RUN_LOG_NAME_STEM=6_$(2) ECO_SOURCE=$(1) ECO_VARIANT=$(2) \
  ECO_BROADCAST_MARGIN=$(3) ECO_COMMON=$(CURDIR)/$(4) && $(TOP_ORFS_BACK) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/fit_top
# Each round is a stage of its own, so that a stopped run starts again at the round it was in: $(1) the round, $(2) the
# stage before it, $(3) the results that it repairs, $(4) the broadcast margin, $(5) set for the round that streams
# the hand-off, $(6) the round's common script (ECO_COMMON). The third round's, flow/fit_top/eco_route.tcl, starts
# the detailed route again in a new session after DRT-1231, as the file describes.
TOP_ECO_INPUTS = $(addprefix -i ,$(TOP_ECO_FILES) $(TOP_VIEWS)) -i $(TOP_PART_VIEWS)/fit_part.gds -s "$(TOP_BACK_CORES)"
define TOP_ECO_STAGE
.PHONY: $(1)-top
$(1)-top: $(2)-top
	@$$(TOP_STAGE) $$(TOP_STAMPS)/$(1).stamp -i $$(TOP_STAMPS)/$(2).stamp $$(TOP_ECO_INPUTS) \
	  $(if $(filter-out flow/common/eco.tcl,$(6)),-i $(6)) \
	  -r $$(TOP_ECO_RESULTS)/$(1)/6_final.odb -r $$(TOP_ECO_RESULTS)/$(1)/6_final.spef \
	  $(if $(5),-r $$(TOP_ECO_RESULTS)/$(1)/6_final.gds) -- \
	  bash -c "$$(call TOP_ECO_ROUND,$(3),$(1),$(4),$(6))$(if $(5), && $$(TOP_ORFS_BACK) FLOW_VARIANT=$(1) do-gds)"
	@grep -h '^eco:' $$(TOP_LOGS)/6_$(1).log
	@head -3 $$(TOP_BUILD)/reports/asap7/fit_top/$(1)/6_final_corners.rpt
endef
$(eval $(call TOP_ECO_STAGE,eco1,final,$(TOP_RESULTS),,,flow/common/eco.tcl))
$(eval $(call TOP_ECO_STAGE,eco2,eco1,$(TOP_ECO_RESULTS)/eco1,,,flow/common/eco.tcl))
$(eval $(call TOP_ECO_STAGE,eco,eco2,$(TOP_ECO_RESULTS)/eco2,60,gds,flow/fit_top/eco_route.tcl))

views-top: eco-top
	@$(TOP_STAGE) $(TOP_STAMPS)/views.stamp -i $(TOP_FINAL)/6_final.odb -i $(TOP_FINAL)/6_final.spef \
	  $(addprefix -i ,$(TOP_VIEWS) $(TOP_VIEW_FILES)) -r $(TOP_BUILD)/views/fit_top.lef \
	  -r $(TOP_BUILD)/views/fit_top.gds -- \
	  flow/fit_top/views.sh $(TOP_FINAL)/6_final.odb $(TOP_BUILD)/views $(TOP_FINAL)/6_final.spef $(word 1,$(TOP_VIEWS))

# Yosys 0.69 checks a module on several threads at the end of opt_clean, and on the flattened top, with its 216
# memories, that check races: it stopped on a failed assertion (seen as a segmentation fault) or never ended in about
# a third of the reads. With one thread none of ten reads failed, so sign-off runs of the top give Yosys one thread.
TOP_YOSYS := YOSYS_MAX_THREADS=1

# The whole sign-off of the top, on the routed partition's views. It takes hours, so it stays out of CI.
signoff-top: eco-top
	$(TOP_YOSYS) signoff run signoff/fit_top.toml --out build/signoff/fit_top
