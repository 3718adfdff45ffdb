# OWN SIGN-OFF CHECKS
# run.sh passes a run only on exit 0 with the script's own summary line, so a crash, a missing
# input or a time-out fails. Results default to the exports of the whole sign-off runs.
CHECKS_WORK    := build/checks
CHECKS_RUN     := scripts/checks/run.sh
CHECKS_THREADS ?= $(NUM_CORES)
CHECKS_TIMEOUT ?= 3600

# CHECKS_SOURCE=flow reads the flows' 6_final files instead. ASAP7 has one RC set, so the flow's
# one SPEF serves both corners.
ifeq ($(CHECKS_SOURCE),flow)
CHECKS_PART_DB        ?= $(PART_FINAL)/6_final.odb
CHECKS_TOP_DB         ?= $(TOP_FINAL)/6_final.odb
CHECKS_PART_NETLIST   ?= $(PART_FINAL)/6_final.v
CHECKS_TOP_NETLIST    ?= $(TOP_FINAL)/6_final.v
CHECKS_PART_SPEF_SLOW ?= $(PART_FINAL)/6_final.spef
CHECKS_PART_SPEF_FAST ?= $(PART_FINAL)/6_final.spef
CHECKS_TOP_SPEF_SLOW  ?= $(TOP_FINAL)/6_final.spef
CHECKS_TOP_SPEF_FAST  ?= $(TOP_FINAL)/6_final.spef
endif

CHECKS_PART_OUT     ?= build/signoff/fit_part
CHECKS_TOP_OUT      ?= build/signoff/fit_top
CHECKS_PART_DB      ?= $(CHECKS_PART_OUT)/layout/final.odb
CHECKS_TOP_DB       ?= $(CHECKS_TOP_OUT)/layout/final.odb
CHECKS_PART_NETLIST ?= $(CHECKS_PART_OUT)/layout/final.v
CHECKS_TOP_NETLIST  ?= $(CHECKS_TOP_OUT)/layout/final.v
CHECKS_SLOW         ?= SS
CHECKS_FAST         ?= FF
CHECKS_PART_SPEF_SLOW ?= $(CHECKS_PART_OUT)/parasitics/$(CHECKS_SLOW).spef
CHECKS_PART_SPEF_FAST ?= $(CHECKS_PART_OUT)/parasitics/$(CHECKS_FAST).spef
CHECKS_TOP_SPEF_SLOW  ?= $(CHECKS_TOP_OUT)/parasitics/$(CHECKS_SLOW).spef
CHECKS_TOP_SPEF_FAST  ?= $(CHECKS_TOP_OUT)/parasitics/$(CHECKS_FAST).spef
CHECKS_PARTITIONS   := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
CHECKS_MODES        := func shift bist

# Both levels use the partition's cells and SRAM views, one corner a session.
CHECKS_LIBS = $(ORFS_PART) print-SLOW_LIB_FILES print-FAST_LIB_FILES
OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)

.PHONY: checks checks-fail check-flat-timing check-sram-paths check-floorplan-part-final \
        check-floorplan-top-final check-slvt check-scan-chains

checks: check-floorplan-part-final check-floorplan-top-final check-scan-chains check-slvt \
        check-sram-paths check-ring-ports check-flat-timing

# FLAT TIMING
# Both levels' final netlists linked flat, with each partition copy's parasitics read under its
# instance path, in one sta session for each mode and corner.
CHECKS_FLAT := $(foreach mode,$(CHECKS_MODES),$(foreach corner,slow fast,check-flat-$(mode)-$(corner)))
.PHONY: $(CHECKS_FLAT)
check-flat-timing: $(CHECKS_FLAT)

$(CHECKS_FLAT): check-flat-%:
	@mode=$(firstword $(subst -, ,$*)); corner=$(lastword $(subst -, ,$*)); \
	case $$corner in slow) name=$(CHECKS_SLOW) side=SLOW;; fast) name=$(CHECKS_FAST) side=FAST;; *) exit 1;; esac; \
	libs=$$($(CHECKS_LIBS) | sed -n "s/^$${side}_LIB_FILES: //p"); \
	part_spef=$(CHECKS_PART_SPEF_SLOW) top_spef=$(CHECKS_TOP_SPEF_SLOW); \
	if [ $$corner = fast ]; then part_spef=$(CHECKS_PART_SPEF_FAST) top_spef=$(CHECKS_TOP_SPEF_FAST); fi; \
	FLAT_MODE=$$mode FLAT_CORNER=$$name FLAT_SLOW_CORNER=$(CHECKS_SLOW) FLAT_OUT=$(CHECKS_WORK)/flat/$$mode-$$name \
	FLAT_PARTITIONS="$(CHECKS_PARTITIONS)" FLAT_LIBS="$$libs" FLAT_SDC=$${FLAT_SDC:-constraints/fit_top/$$mode.sdc} \
	FLAT_PART_NETLIST=$(CHECKS_PART_NETLIST) FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	FLAT_PART_SPEF=$$part_spef FLAT_TOP_SPEF=$$top_spef \
	$(CHECKS_RUN) $(CHECKS_WORK)/flat/$$mode-$$name.log $(CHECKS_TIMEOUT) \
	  sta -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/flat_timing.tcl

# SRAM PATHS
# The partition alone, from its final database and slow-corner parasitics. The copies at the
# top are reported by the flat run in func and bist.
check-sram-paths:
	@libs=$$($(CHECKS_LIBS) | sed -n 's/^SLOW_LIB_FILES: //p'); \
	SRAM_LIBS="$$libs" SRAM_NETLIST=$(CHECKS_PART_NETLIST) SRAM_SPEF=$(CHECKS_PART_SPEF_SLOW) \
	SRAM_SDC=constraints/fit_part/func.sdc SRAM_OUT=$(CHECKS_WORK)/sram \
	$(CHECKS_RUN) $(CHECKS_WORK)/sram.log $(CHECKS_TIMEOUT) \
	  sta -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/sram_paths.tcl

# FLOORPLAN, UTILIZATION AND CHANNELS
# The floorplan checks that CI runs on the placed levels, here on the final ones.
check-floorplan-part-final:
	@FLOORPLAN_DB=$(CHECKS_PART_DB) FLOORPLAN_CONFIG=flow/fit_part/config.mk FLOORPLAN_STAGE=final \
	$(CHECKS_RUN) $(CHECKS_WORK)/floorplan_part.log $(CHECKS_TIMEOUT) $(OPENROAD_CHECK) flow/check_floorplan.tcl

check-floorplan-top-final:
	@FLOORPLAN_DB=$(CHECKS_TOP_DB) FLOORPLAN_CONFIG=flow/fit_top/config.mk FLOORPLAN_STAGE=final \
	$(CHECKS_RUN) $(CHECKS_WORK)/floorplan_top.log $(CHECKS_TIMEOUT) $(OPENROAD_CHECK) flow/fit_top/check_floorplan.tcl

# SLVT SHARE
.PHONY: check-slvt-part check-slvt-top
check-slvt: check-slvt-part check-slvt-top

check-slvt-part:
	@SLVT_LEVEL=fit_part SLVT_DB=$(CHECKS_PART_DB) \
	$(CHECKS_RUN) $(CHECKS_WORK)/slvt_part.log $(CHECKS_TIMEOUT) $(OPENROAD_CHECK) scripts/checks/slvt_share.tcl

check-slvt-top:
	@SLVT_LEVEL=fit_top SLVT_DB=$(CHECKS_TOP_DB) \
	$(CHECKS_RUN) $(CHECKS_WORK)/slvt_top.log $(CHECKS_TIMEOUT) $(OPENROAD_CHECK) scripts/checks/slvt_share.tcl

# PARTITION RING PORTS
# The partition's final netlist under its func and bist constraints, which the top's cut at the
# partitions' ring ports rests on.
.PHONY: check-ring-ports check-ring-ports-func check-ring-ports-bist
check-ring-ports: check-ring-ports-func check-ring-ports-bist

check-ring-ports-func check-ring-ports-bist: check-ring-ports-%:
	@libs=$$($(CHECKS_LIBS) | sed -n 's/^SLOW_LIB_FILES: //p'); \
	RING_LIBS="$$libs" RING_NETLIST=$(CHECKS_PART_NETLIST) RING_MODE=$* \
	RING_SDC=$${RING_SDC:-constraints/fit_part/$*.sdc} \
	$(CHECKS_RUN) $(CHECKS_WORK)/ring_ports_$*.log $(CHECKS_TIMEOUT) \
	  sta -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/ring_ports.tcl

# SCAN CHAINS
check-scan-chains:
	@CHAIN_PART_DB=$(CHECKS_PART_DB) CHAIN_TOP_DB=$(CHECKS_TOP_DB) \
	$(CHECKS_RUN) $(CHECKS_WORK)/scan_chains.log $(CHECKS_TIMEOUT) $(OPENROAD_CHECK) scripts/checks/scan_chains.tcl

# BAD INPUTS
# Every script runs once on an input that it must fail, and each run passes only on the FAIL line
# of the item that the input breaks.
CHECKS_BAD := $(CHECKS_WORK)/bad
.PHONY: checks-fail-flat checks-fail-ring checks-fail-sram checks-fail-floorplan checks-fail-slvt checks-fail-chains \
        checks-fail-scan-inputs
checks-fail: checks-fail-floorplan checks-fail-chains checks-fail-scan-inputs checks-fail-slvt checks-fail-sram \
             checks-fail-ring checks-fail-flat
	@echo "checks-fail: every own check failed on its bad input"

# A copy of the func SDC with 2 ns of setup uncertainty.
checks-fail-flat:
	@mkdir -p $(CHECKS_BAD)
	@sed 's/set_clock_uncertainty -setup 35/set_clock_uncertainty -setup 2000/' constraints/fit_top/func.sdc > $(CHECKS_BAD)/func.sdc
	@grep -q 'setup 2000' $(CHECKS_BAD)/func.sdc
	@$(MAKE) --no-print-directory check-flat-func-slow CHECKS_WORK=$(CHECKS_BAD) FLAT_SDC=$(CHECKS_BAD)/func.sdc \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'flat setup func'"

# A copy of the partition's func constraints without the case analysis on test_mode, under which
# the clock mux passes core_clk to the ring registers.
checks-fail-ring:
	@mkdir -p $(CHECKS_BAD)
	@sed '/set_case_analysis 0 \[get_ports test_mode\]/d' constraints/fit_part/func.sdc > $(CHECKS_BAD)/part_func.sdc
	@! grep -q 'set_case_analysis 0 \[get_ports test_mode\]' $(CHECKS_BAD)/part_func.sdc
	@$(MAKE) --no-print-directory check-ring-ports-func CHECKS_WORK=$(CHECKS_BAD) RING_SDC=$(CHECKS_BAD)/part_func.sdc \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'func ring outputs from core_clk'"

checks-fail-sram:
	@$(MAKE) --no-print-directory check-sram-paths CHECKS_WORK=$(CHECKS_BAD) CHECK_LIMITS="sram_margin_ps 2000" \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'SRAM input'"

checks-fail-floorplan:
	@$(MAKE) --no-print-directory check-floorplan-part-final CHECKS_WORK=$(CHECKS_BAD) \
	  CHECK_LIMITS="utilization_pct 30 partition_outline_um {100 190}" \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'utilization'"
	@$(MAKE) --no-print-directory check-floorplan-top-final CHECKS_WORK=$(CHECKS_BAD) \
	  CHECK_LIMITS="channel_um 5 top_aspect {3.0 3.4}" \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'channel west of u_part1'"

checks-fail-slvt:
	@$(MAKE) --no-print-directory check-slvt-part CHECKS_WORK=$(CHECKS_BAD) CHECK_LIMITS="slvt_pct 5" \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'SLVT share'"

checks-fail-chains:
	@$(MAKE) --no-print-directory check-scan-chains CHECKS_WORK=$(CHECKS_BAD) CHECK_LIMITS="chain_flops 700" \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'top chain length'"

# A copy of the partition in which scan_in[0] also drives the A input of the first 2-input gate.
define CHECKS_SCAN_LOAD
read_db $(CHECKS_PART_DB)
set block [ord::get_db_block]
set net [[$$block findBTerm {scan_in[0]}] getNet]
foreach gate [$$block getInsts] {
  if {[regexp {^(NAND2|NOR2|AND2|OR2)x} [[$$gate getMaster] getName]]} break
}
set input [$$gate findITerm A]
$$input disconnect
$$input connect $$net
puts "scan_in\[0\] also drives [$$gate getName]/A"
write_db $(CHECKS_BAD)/part_scan_load.odb
endef
export CHECKS_SCAN_LOAD

checks-fail-scan-inputs:
	@mkdir -p $(CHECKS_BAD)
	@printf '%s\n' "$$CHECKS_SCAN_LOAD" > $(CHECKS_BAD)/part_scan_load.tcl
	@$(OPENROAD_CHECK) $(CHECKS_BAD)/part_scan_load.tcl > $(CHECKS_BAD)/part_scan_load.log 2>&1 \
	  || { tail -20 $(CHECKS_BAD)/part_scan_load.log; exit 1; }
	@grep 'also drives' $(CHECKS_BAD)/part_scan_load.log
	@$(MAKE) --no-print-directory check-scan-chains CHECKS_WORK=$(CHECKS_BAD)/scan_load \
	  CHECKS_PART_DB=$(CHECKS_BAD)/part_scan_load.odb \
	  CHECKS_RUN="$(CHECKS_RUN) --expect-fail 'partition scan inputs'"

# WHOLE SIGN-OFF
# Every level from synthesis to GDS, both whole sign-off runs, then the own checks on their exports.
# The top is built on the routed partition's views, so the levels run one after the other.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory views-part
	$(MAKE) --no-print-directory signoff-part
	$(MAKE) --no-print-directory eco-top signoff-top
	$(MAKE) --no-print-directory checks checks-fail
