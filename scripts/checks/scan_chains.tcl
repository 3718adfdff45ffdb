source [file join [file dirname [info script]] common.tcl]

set chain_limit [limit chain_flops 800]
set segment_limit [limit segment_flops 100]
set chain_balance [limit chain_balance 0.10]

# PARTITION SEGMENTS
# The partition's database is read beside the top's, and each scan_in[k] followed to its scan_out.
read_db [input_file CHAIN_TOP_DB]
set top [ord::get_db_block]
set part_db [odb::dbDatabase_create]
odb::read_db $part_db [input_file CHAIN_PART_DB]
set part [[$part_db getChip] getBlock]
if {[$part getName] ne "fit_part" || [$top getName] ne "fit_top"} {
  check_stop input "the databases hold [$part getName] and [$top getName], not fit_part and fit_top"
}

set segments {}
set segment_ends {}
foreach bterm [$part getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  lassign {0 end "" ""} flops kind reached last
  if {[$bterm getNet] ne "NULL"} { lassign [scan_segment $part [$bterm getNet]] flops kind reached last }
  dict set segments $index [list $flops $kind $reached $last]
  dict set segment_ends $index [list $flops [expr {$kind eq "port" ? $reached : ""}] $last]
}
check_chains "partition segment" $segment_ends $segment_limit $chain_balance
set part_flops [scan_flop_count $part]

# PARTITION SCAN INPUTS
# The top cuts the links between partitions at u_part*/scan_in in func, bist and flow. That holds
# only while every scan_in port reaches, through buffers alone, scan data inputs that scan_en low
# deselects: SI of an SDFH whose SE is on the scan_en tree, or the chain input of a scan mux.
set enable_nets [scan_enable_nets $part]
set ports 0
set flop_inputs 0
set mux_inputs 0
set buffers 0
set other_loads {}
foreach bterm [$part getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
  incr ports
  set port [$bterm getName]
  set reached 0
  set pending [expr {[$bterm getNet] eq "NULL" ? {} : [list [$bterm getNet]]}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach other [$net getBTerms] {
      if {$other ne $bterm} { lappend other_loads "$port->port [$other getName]" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $cell]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
        continue
      }
      set enable [$inst findITerm SE]
      if {[string match SDFH* $cell] && $pin eq "SI" && [$enable getNet] ne "NULL" &&
          [dict exists $enable_nets [$enable getNet]]} {
        incr flop_inputs
        incr reached
      } elseif {[string match AO22* $cell] && [string match *_scan_mux [$inst getName]] &&
                [scan_mux_input $part $inst $pin]} {
        incr mux_inputs
        incr reached
      } else {
        lappend other_loads "$port->[$inst getName]/$pin"
      }
    }
  }
  if {!$reached} { lappend other_loads "$port->no scan data input" }
}
check "partition scan inputs" [expr {$ports > 0 && ![llength $other_loads]}] \
  "$ports scan_in ports reach $flop_inputs SDFH SI and $mux_inputs scan mux inputs through $buffers buffers,\
   [llength $other_loads] other loads[examples $other_loads]"

# TOP CHAINS
# A chain that reaches a partition's scan_in[j] takes segment j and goes on from the pin where
# that segment leaves. Chains below the segment count must pass u_part0 to u_part7 in order.
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]

set chains {}
set misrouted {}
set flop_bound [expr {[llength [$top getInsts]] + [llength $partitions] * [llength [$part getInsts]]}]
set top_flops_on_chains 0
foreach bterm [$top getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  lassign [scan_top_chain $top [$bterm getNet] $segments $flop_bound] flops own end last passed
  dict set chains $index [list $flops $end $last]
  incr top_flops_on_chains $own
  set expected [expr {$index < [dict size $segments] ? $partitions : {}}]
  if {$passed ne $expected} { lappend misrouted "$index through [expr {[llength $passed] ? [join $passed ,] : "no partition"}]" }
}
check_chains "top chain" $chains $chain_limit $chain_balance
check "top chain route" [expr {![llength $misrouted]}] \
  "[llength $misrouted] of [dict size $chains] chains off their partitions[examples $misrouted]"

# EVERY FLOP ON A CHAIN
set top_flops [scan_flop_count $top]
set total 0
dict for {index chain} $chains { incr total [lindex $chain 0] }
set expected [expr {$top_flops + [llength $partitions] * $part_flops}]
check "scan flops on chains" [expr {$total == $expected && $top_flops_on_chains == $top_flops}] \
  "$total of $expected ($top_flops in the top, $part_flops in each of [llength $partitions] partitions)"

check_done scan_chains
