# PARTITION CHAIN PORTS
# The partition chains cross the 2.4 um edge margin straight from port to partition pin. Port buffering puts a
# buffer on each of them in the strip, and the detour from there crosses the partitions, where only M7 is free:
# global routing overflowed over u_part0 and u_part7. Those buffers go, and the nets are left alone from here on.
set block [ord::get_db_block]

proc chain_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { return [list 1 $found] }
      if {![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $found $inst] >= 0} continue
      lappend found $inst
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} { lappend pending [$other getNet] }
      }
    }
  }
  return [list 0 {}]
}

set removed {}
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  lassign [chain_buffers [$bterm getNet]] reaches buffers
  if {!$reaches} continue
  lappend chain_ports [$bterm getName]
  foreach inst $buffers { lappend removed [$inst getName] }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
foreach name $chain_ports {
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}
utl::info FLW 20 "[llength $chain_ports] partition chain ports, [llength $removed] port buffers removed"

# SETUP REPAIR
# Ideal clocks give no useful hold picture yet, so hold waits for the clock tree. The pass is bounded to keep the
# stage short.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 300

# SUPPLIES
# Buffers added since the power grid need their supply pins connected.
global_connect
