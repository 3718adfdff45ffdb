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
