# One corner a session. With several corners loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set suffix [dict get {slow SS fast FF typical TT} $corner]

# LIBRARIES
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef] {
  read_lef $platform/lef/$lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${suffix}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# DESIGN
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# MODE CONSTRAINTS
# Each mode's SDC is written as the partition was built, with the budgets' reference pins.
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  source constraints/fit_part/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $out/fit_part_$::env(VIEW_MODE).sdc
  exit
}

# TIMING AND ABSTRACT VIEWS
# The SDC has no set_driving_cell, because write_timing_model would count the driver into every
# arc. Once the tree exists, clocks are propagated and the model carries the insertion delay.
read_sdc $out/sdc/flow.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# INPUT EDGES
# The views are scalar, so each arc holds for one edge at the pin, and with no input transition that edge is ideal.
# In run top-8 the top brought desc_data to u_part7 with a 236 ps edge and ring_clk to u_part0 with a 66 ps edge,
# and flat timing read 116 ps less setup slack and 29 ps less hold slack there than these views. Data inputs are
# timed with the edge that the library then holds the top to (views.sh), the clocks with the edges of the top's trees.
set edges [dict get {slow {80 25 65} typical {65 20 55} fast {50 15 45}} $corner]
set_input_transition [lindex $edges 0] [all_inputs -no_clocks]
set_input_transition [lindex $edges 1] [get_ports core_clk]
set_input_transition [lindex $edges 2] [get_ports ring_clk]
write_timing_model -library_name fit_part_$corner $out/fit_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fit_part.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
