# PARTITION CHAIN PORTS
# The partition chains cross the edge margin straight from port to partition pin. Port buffering puts a buffer on
# each of them wherever global placement likes, in the strip at first, and the detour from there crosses the
# partitions, where only M7 is free: global routing overflowed over u_part0 and u_part7 (runs/, record 011). Those
# buffers go, and each chain port gets one buffer in the edge rows beside the partition, level with its pin, so
# that port and partition pin join by short straight wires. The buffers and their nets are left alone from here on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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
set chain_master ""
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  lassign [chain_buffers [$bterm getNet]] reaches buffers
  if {!$reaches} continue
  lappend chain_ports [$bterm getName]
  foreach inst $buffers {
    lappend removed [$inst getName]
    if {$chain_master eq ""} { set chain_master [[$inst getMaster] getName] }
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
if {$chain_master eq ""} { set chain_master BUFx2_ASAP7_75t_R }
set chain_buffers {}
foreach name $chain_ports {
  set bterm [$block findBTerm $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  # One micron inside the core from the pin's edge; legalization takes it to the nearest free site of the edge rows.
  if {[$pin xMin] < ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {[$core xMin] / double($dbu) + 1.0}]
  } else {
    set x [expr {[$core xMax] / double($dbu) - 1.5}]
  }
  # insert_buffer appends a number to the name that it is given.
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell [lindex [get_lib_cells */$chain_master] 0] \
    -location [list $x $y] -buffer_name [string map {[ _ ] _} "chain_port_$name"]]
  lappend chain_buffers [sta::sta_to_db_inst $buffer]
}
detailed_placement
# global_connect skips do-not-touch cells (ODB-0383): on run top-11 the 192 buffers so kept no supply connections.
global_connect
foreach inst $chain_buffers {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}
set far 0
foreach name $chain_ports inst $chain_buffers {
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set box [$inst getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) > 10 * $dbu ||
      abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2) > 2 * $dbu} {
    incr far
  }
}
if {$far > 0} {
  utl::error FLW 22 "$far partition chain port buffers stand more than 10 um across or 2 um along the edge from their pins"
}
utl::info FLW 20 "[llength $chain_ports] partition chain ports, [llength $removed] port buffers removed,\
  [llength $chain_buffers] $chain_master placed beside their pins"

# PORT BUFFERS
# Global placement leaves a port's buffer beside the logic it serves, up to 500 um from the pin (the chain output
# buffers of the top's own chains, the lane outputs). The wire from there to the pin had no repeater, and the port
# saw up to 3.2 ns of slew in run top-7's first global route. Each buffer more than 10 um from its pin moves into
# the strip beside the pin, so the long wire ends at a cell input that repair can buffer.
set core [$block getCoreArea]
# The strip's rows are those under the partitions; the edge rows beside the partition row are not part of it.
set partition_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}] }
}
set strip_top 0
foreach row [$block getRows] {
  set row_top [[$row getBBox] yMax]
  if {$row_top <= $partition_bottom} { set strip_top [expr {max($strip_top, $row_top)}] }
}
set limit [expr {10 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), $strip_top - $height)}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) <= $limit} continue
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 21 "$moved port buffers moved beside their pins"

# SETUP REPAIR
# Ideal clocks give no useful hold picture yet, so hold waits for the clock tree. The pass is bounded to keep the
# stage short.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 300

# SUPPLIES
# Buffers added since the power grid need their supply pins connected.
global_connect
