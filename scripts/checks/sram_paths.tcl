source [file join [file dirname [info script]] common.tcl]

set margin [limit sram_margin_ps 40.0]
set out [input_value SRAM_OUT]
file mkdir $out

# A trial runs on the placed database with placement parasitics and ideal clocks.
set trial [trial_run SRAM_TRIAL]
set label [expr {$trial ? "TRIAL SRAM" : "SRAM"}]
set sdc [input_file SRAM_SDC]
if {!$trial} { set spef [input_file SRAM_SPEF] }

# DESIGN AND PARASITICS
# A routed partition is read as its final netlist, whose net names are the ones its SPEF uses. The database
# escapes the hierarchy separator in flat names differently, which left 1,724 drivers without parasitics.
read_libraries SRAM_LIBS
if {$trial} {
  read_db [input_file SRAM_DB]
} else {
  read_verilog [input_file SRAM_NETLIST]
  if {![link_design fit_part]} { check_stop link "fit_part did not link" }
}
if {$trial} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  if {[catch {read_spef $spef} error]} { check_stop parasitics "$spef: $error" }
  check_annotation "$label parasitics"
}

# CONSTRAINTS
set ::clock_tree_built [expr {!$trial}]
if {[catch {read_sdc $sdc} error]} { check_stop sdc "$sdc: $error" }
if {!$trial} { set_propagated_clock [all_clocks] }

# SLACK
set summary [open $out/summary.txt w]
set entries [check_sram_slacks $label $margin $summary $trial]
foreach entry $entries {
  lassign $entry name input input_end output output_end
  if {$input ne "none"} {
    report_checks -to [get_pins $name/*_in*] -path_delay max -fields {slew cap fanout} -digits 1 >> $out/paths.rpt
  }
  if {$output ne "none"} {
    report_checks -through [get_pins $name/rd_out*] -path_delay max -fields {slew cap fanout} -digits 1 >> $out/paths.rpt
  }
}
close $summary
check "$label count" [expr {[llength $entries] == 6}] "[llength $entries] macros (expected 6)"

if {$trial} { check "$label run" 0 "placed database with placement parasitics, figures are not a result" }
check_done sram_paths
