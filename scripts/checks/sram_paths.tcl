source [file join [file dirname [info script]] common.tcl]

set margin [limit sram_margin_ps 40.0]
set out [input_value SRAM_OUT]
file mkdir $out

# A trial runs on the placed database with placement parasitics and ideal clocks.
set trial [trial_run SRAM_TRIAL]
set label [expr {$trial ? "TRIAL SRAM" : "SRAM"}]
set database [input_file SRAM_DB]
set sdc [input_file SRAM_SDC]
if {!$trial} { set spef [input_file SRAM_SPEF] }

# DESIGN AND PARASITICS
read_libraries SRAM_LIBS
read_db $database
if {[[ord::get_db_block] getName] ne "fit_part"} { check_stop input "the database holds [[ord::get_db_block] getName], not fit_part" }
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
