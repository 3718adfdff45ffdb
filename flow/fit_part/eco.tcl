# PARTITION ECO ON THE ROUTED DATABASE
# The round itself is flow/common/eco.tcl.
#
# Routing took the last 30 ps of setup in run part-9 (+28.2 ps at global route, -3.7 ps routed) on four endpoints
# of u_crd_reader. On the extracted wires, slew and capacitance are repaired first, then setup to 10 ps past zero,
# then hold to 10 ps, which may spend setup down to 5 ps: hold inside the partition reads a few ps worse in flat
# timing than alone. Hold takes the delay cells, as after the tree.
set ::eco_setup_margin 10
set ::eco_hold_margin 10
proc eco_edits {} {
  eco_repair repair_design -slew_margin 10 -cap_margin 10
  eco_repair repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffer_removal
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $hold_cells
  eco_repair repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 5 -max_buffer_percent 20
  set_dont_use $hold_cells
  eco_report "after the edits, on the extracted and estimated wires"
}

source $::env(ECO_COMMON)
eco_run
