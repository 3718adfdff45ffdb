# One corner a session. With several corners loaded, the fast view would take the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set suffix [dict get {slow SS fast FF typical TT} $corner]

# LIBRARIES
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef] {
  read_lef $platform/lef/$lef
}
read_lef $::env(PART_LEF)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${suffix}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty [file join [file dirname $::env(PART_LEF)] fit_part_$corner.lib]

# DESIGN
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# MODE CONSTRAINTS
# Each mode's SDC is written as resolved on the routed top, with its reference pins and measured arrivals.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  source constraints/fit_top/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $out/fit_top_$::env(VIEW_MODE).sdc
  exit
}

# TIMING AND ABSTRACT VIEWS
# The SDC has no set_driving_cell, because write_timing_model would count the driver into every arc.
read_sdc $out/sdc/flow.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name fit_top_$corner $out/fit_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fit_top.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
