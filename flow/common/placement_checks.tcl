source [file join [file dirname [info script]] .. .. scripts checks common.tcl]

proc format_slack {slack} { return [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] }

set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
file mkdir $out
set failures {}

# LIBRARIES AND DESIGN
proc setting {name} {
  if {![regexp -line "^$name: (.*)$" $::env(CHECK_SETTINGS) -> value]} { error "no setting $name" }
  return $value
}
define_corners slow fast
foreach lib [setting SLOW_LIB_FILES] { read_liberty -corner slow $lib }
foreach lib [setting FAST_LIB_FILES] { read_liberty -corner fast $lib }
read_db $::env(CHECK_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CONSTRAINTS
# Any warning while the SDC is read fails, so a name that matches nothing stops the flow.
if {[catch {tee -variable sdc_log -quiet [list read_sdc $::env(CHECK_SDC)]} error]} {
  lappend failures "sdc: $error"
} else {
  foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR|Error|Warning} $line]} { lappend failures "sdc: $line" }
  }
}

# Only the first lines of each warning are kept, since one can list thousands of pins.
# Where scan_en is held low (func, bist) the scan inputs of scan flops, the lockup latches and
# scan_out carry no data, and the timer lists some of them as unconstrained: they are counted
# and left out. Every other unconstrained endpoint fails the check.
set scan_held [expr {$mode in {func bist}}]
set scan_only 0
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks}
set groups {}
foreach line [split [string trim $setup_log] \n] {
  if {[string trim $line] eq ""} continue
  if {[string match " *" $line] && [llength $groups]} {
    set items [lindex $groups end 1]
    lappend items [string trim $line]
    lset groups end 1 $items
  } else {
    lappend groups [list $line {}]
  }
}
foreach group $groups {
  lassign $group header items
  set kept {}
  foreach name $items {
    if {$scan_held && [string match *unconstrained* $header] &&
        ([string match */SI $name] || [string match scan_lockup_*/D $name] || [string match {scan_out\[*} $name])} {
      incr scan_only
      continue
    }
    lappend kept $name
  }
  if {![llength $items] || [llength $kept]} {
    lappend failures "check_setup: $header"
    foreach name [lrange $kept 0 4] { lappend failures "check_setup:   $name" }
  }
}
if {$scan_only} { puts "check $mode scan-path endpoints left out with scan_en low: $scan_only" }

if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
  }
  # check_placement returns nothing and raises an error on any violation.
  if {[catch {check_placement -verbose} error]} {
    lappend failures "check_placement: $error"
  }
  puts "check $mode macros: [llength $macros] placed"

  # SUPPLIES
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
  }
  if {$open_pins} {
    lappend failures "supply: $open_pins supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} error]} {
      lappend failures "supply: $net: $error"
    }
  }
  puts "check $mode supplies: $open_pins open supply pins"
}

# TIMING
estimate_parasitics -placement
set summary [open $out/$mode.summary.txt w]
foreach corner {slow fast} {
  set setup_wns [worst_slack -corner $corner -max]
  set setup_tns [total_negative_slack -corner $corner -max]
  set hold_wns [worst_slack -corner $corner -min]
  puts $summary [format "%-6s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps (ideal clocks)" \
    $mode $corner $setup_wns $setup_tns $hold_wns]
}

# SRAM PATHS
foreach entry [sram_slacks slow] {
  lassign $entry name input_slack input_start output_slack
  puts $summary [format "%-6s SRAM %-24s input slack %8s ps  output slack %8s ps" $mode $name \
    [format_slack $input_slack] [format_slack $output_slack]]
}
close $summary
puts [exec cat $out/$mode.summary.txt]

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/$mode.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/$mode.hold.rpt

# VERDICT
foreach failure $failures {
  puts "FAIL $mode $failure"
}
puts "check $mode: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
