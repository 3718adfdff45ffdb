source [file join [file dirname [info script]] common.tcl]

set mode [input_value FLAT_MODE]
set corner [input_value FLAT_CORNER]
set out [input_value FLAT_OUT]
set minimum_slack [limit flat_slack_ps 0.0]
set sram_margin [limit sram_margin_ps 40.0]
set partitions [input_value FLAT_PARTITIONS]
file mkdir $out

set trial [trial_run FLAT_TRIAL]
set label [expr {$trial ? "TRIAL flat" : "flat"}]
set part_netlist [input_file FLAT_PART_NETLIST]
set top_netlist [input_file FLAT_TOP_NETLIST]
set sdc [input_file FLAT_SDC]
if {!$trial} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set part_spef [input_file FLAT_PART_SPEF]
}

# The run names the files that it reads by content, so that a record can tell which export it timed: on run
# top-10, the func runs read a top export that a stopped sign-off run had left in place.
set inputs [list $part_netlist $top_netlist]
if {!$trial} { lappend inputs $top_spef $part_spef }
set input_digests [exec sha256sum {*}$inputs]
puts "inputs:\n$input_digests"

# LIBRARIES AND NETLISTS
read_libraries FLAT_LIBS
read_verilog $part_netlist
read_verilog $top_netlist

# Filler and tap cells have no Liberty view. They carry no signal, so they link as empty boxes.
if {![link_design fit_top]} { check_stop link "fit_top did not link" }
set cells {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} { dict incr cells [[$leaves next] cell] }
$leaves finish
dict for {cell count} $cells {
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell name]]} {
    check_stop link "$count instances of [$cell name] have no Liberty view"
  }
}
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq "" || [get_property [get_cells $partition] ref_name] ne "fit_part"} {
    check_stop link "$partition is not a fit_part instance of the top netlist"
  }
}

# PARASITICS
# The top's own nets come from its SPEF and each partition copy's from the partition's SPEF.
# They are read before the SDC, whose port budgets measure the clock arrival.
if {!$trial} {
  if {![read_spef $top_spef]} { check_stop parasitics "$top_spef was not read" }
  foreach partition $partitions {
    if {![read_spef -path $partition $part_spef]} { check_stop parasitics "$part_spef was not read for $partition" }
  }

  check_annotation "$label parasitics $mode $corner"
}

# CONSTRAINTS
# A trial has no clock tree, so its clocks stay ideal.
set ::clock_tree_built [expr {!$trial}]
if {[catch {read_sdc $sdc} error]} { check_stop sdc "$sdc: $error" }
if {!$trial} { set_propagated_clock [all_clocks] }

# The SRAM views exist at the typical corner only. The partitions' own SDC gives their arcs 10%
# each way, and the top's SDC, which sees the partitions as blocks, does not, so it is added here.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {$memories ne ""} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}
set sta_recovery_removal_checks_enabled 1

# SLACK
set summary [open $out/summary.txt w]
foreach line [split $input_digests "\n"] { puts $summary "input $line" }
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set figure [format "worst %.1f ps, total negative %.1f ps" $worst $total]
  puts $summary "$mode $corner $check $figure"
  check "$label $check $mode $corner" [expr {!$trial && $worst >= $minimum_slack}] $figure
}

# SRAM PATHS
# Slow corner only, in the modes at the core period. In func the top holds bist_mode low, so the
# collars' command and compare paths are timed in bist.
if {$corner eq [input_value FLAT_SLOW_CORNER] && $mode in {func bist}} {
  set memory_count [llength [check_sram_slacks "$label SRAM $mode" $sram_margin $summary $trial]]
  check "$label SRAM count $mode" [expr {$memory_count == 6 * [llength $partitions]}] "$memory_count macros"
}
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold.rpt

if {$trial} { check "$label run" 0 "placed netlists without parasitics, figures are not a result" }
check_done "flat timing $mode $corner"
