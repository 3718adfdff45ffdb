# VERIFICATION SCRIPTS
# The scan shift and the four-state reset run on the final netlists of both levels. Other
# netlists can be named on the command line, e.g. VERIF_PART_NETLIST=build/verif/placed/fit_part.v.
VERIF_PART_NETLIST ?= build/fit_part/results/asap7/fit_part/eco/6_final.v
VERIF_TOP_NETLIST  ?= build/fit_top/results/asap7/fit_top/eco/6_final.v
VERIF_PLACED       := build/verif/placed

.PHONY: long-fiber scan-shift reset-xcheck placed-netlists
long-fiber:
	scripts/verif/long_fiber.sh 4 12

scan-shift:
	scripts/scan_shift.sh fit_part $(VERIF_PART_NETLIST)
	scripts/scan_shift.sh --broken fit_part $(VERIF_PART_NETLIST)
	scripts/scan_shift.sh --broken-reset fit_part $(VERIF_PART_NETLIST)
	scripts/scan_shift.sh fit_top $(VERIF_TOP_NETLIST) $(VERIF_PART_NETLIST)

reset-xcheck:
	scripts/reset_xcheck.sh $(VERIF_TOP_NETLIST) $(VERIF_PART_NETLIST)
	scripts/reset_xcheck.sh --broken $(VERIF_TOP_NETLIST) $(VERIF_PART_NETLIST)

# Netlists of the placed databases, for the two checks above until the levels are routed.
placed-netlists:
	@mkdir -p $(VERIF_PLACED)
	@for level in fit_part fit_top; do \
	  echo "read_db build/$$level/placed.odb; write_verilog $(VERIF_PLACED)/$$level.v" > $(VERIF_PLACED)/$$level.tcl; \
	  openroad -exit -no_init -threads 2 $(VERIF_PLACED)/$$level.tcl > $(VERIF_PLACED)/$$level.log 2>&1 \
	    || { tail -20 $(VERIF_PLACED)/$$level.log; exit 1; }; \
	done
