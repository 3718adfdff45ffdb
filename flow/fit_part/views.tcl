# Timing and abstract views of the partition for the top, one corner a session. With several
# corners loaded the fast view would take the slow clock-to-output and hide hold at the top.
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
read_sdc $out/sdc/flow.sdc
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name fit_part_$corner $out/fit_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fit_part.lef
}
