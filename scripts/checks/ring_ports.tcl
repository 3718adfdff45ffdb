source [file join [file dirname [info script]] common.tcl]

# PARTITION RING PORTS
# The top's func and bist constraints cut the partition views' core_clk arcs at the ring ports, because with
# test_mode held low only ring_clk registers drive and take a partition's ring ports. This check shows that on the
# partition's final netlist under its own constraints of the mode: no timing path joins core_clk to a ring port,
# while ring_clk reaches every one of them. Parasitics play no part in whether a path exists, so none are read.
read_libraries RING_LIBS
read_verilog [input_file RING_NETLIST]
if {![link_design fit_part]} { check_stop link "fit_part did not link" }
set sdc [input_file RING_SDC]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} { check_stop sdc "$sdc: $error" }
set mode [input_value RING_MODE]

set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set inputs [get_ports {ring_in_valid ring_in_data[*]}]
if {[llength $outputs] != 9 || [llength $inputs] != 9} {
  check_stop ports "found [llength $outputs] ring outputs and [llength $inputs] ring inputs, expected 9 each"
}

# Paths of one kind, each endpoint or startpoint counted once, constrained or not.
proc ring_paths {args} {
  set names {}
  foreach path [find_timing_paths {*}$args -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
    lappend names "[get_full_name [get_property $path startpoint]]->[get_full_name [get_property $path endpoint]]"
  }
  return [lsort -unique $names]
}

set core_out [ring_paths -from [get_clocks core_clk] -to $outputs]
check "$mode ring outputs from core_clk" [expr {![llength $core_out]}] \
  "[llength $core_out] paths from core_clk registers to ring outputs[examples $core_out]"
set core_in [ring_paths -from $inputs -to [get_clocks core_clk]]
check "$mode ring inputs to core_clk" [expr {![llength $core_in]}] \
  "[llength $core_in] paths from ring inputs to core_clk registers[examples $core_in]"

# The cut must not be vacuous: ring_clk launches every ring output and captures every ring input.
set reached {}
foreach port $outputs {
  if {[llength [ring_paths -from [get_clocks ring_clk] -to $port]]} { lappend reached [get_full_name $port] }
}
check "$mode ring outputs from ring_clk" [expr {[llength $reached] == 9}] "[llength $reached] of 9 ring outputs"
set reached {}
foreach port $inputs {
  if {[llength [ring_paths -from $port -to [get_clocks ring_clk]]]} { lappend reached [get_full_name $port] }
}
check "$mode ring inputs to ring_clk" [expr {[llength $reached] == 9}] "[llength $reached] of 9 ring inputs"
check_done ring_ports
