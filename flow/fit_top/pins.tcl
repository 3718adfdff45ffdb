set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Placed centre of a partition pin, in um, and its layer.
proc partition_pin {inst name} {
  set box [[$inst findITerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mpin [lindex [[[$inst getMaster] findMTerm $name] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $layer
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fit_part"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set west_partition [lindex $partitions 0 1]
set east_partition [lindex $partitions end 1]
set strip_top [expr {[[$west_partition getBBox] yMin] / double($dbu) - $::env(MACRO_ROWS_HALO_Y)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# SOUTH EDGE
# The pin order of the intersect unit and the fabric: the three refill and descriptor links, then the lane bus by
# field across lanes, bit 0 to the west.
set south [concat \
  desc_valid [bits desc_data 128] desc_ready \
  req_valid [bits req_addr 48] [bits req_tag 12] req_ready \
  resp_valid [bits resp_tag 12] [bits resp_data 256] resp_credit \
  [bits lane_valid 8] [bits lane_ready 8] [bits lane_kind 16] [bits lane_level 16] \
  [bits lane_crd 256] [bits lane_ref 256]]

set margin 6.0
set track 0.048
set step [expr {floor(($die_width - 2 * $margin) / [llength $south] / $track) * $track}]
set x [on_track [expr {($die_width - $step * ([llength $south] - 1)) / 2.0}] 0.012 $track]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_bottom + 0.096}]] -pin_size {0.024 0.192} \
    -force_to_die_boundary
  set x [expr {$x + $step}]
}
utl::info FLW 10 [format "%d south pins at %.3f um pitch" [llength $south] $step]

# WEST AND EAST EDGES, STRIP
# Clocks, resets, ring ends, test and BIST controls, and the top's own chains face the strip, where their logic is.
# The partition's chain segments come first in scan_in and scan_out, the top's own chains after them.
set segments 0
foreach mterm [[$west_partition getMaster] getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} { incr segments }
}
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chains }
}
set top_scan_in {}
set top_scan_out {}
for {set k $segments} {$k < $chains} {incr k} {
  lappend top_scan_in "scan_in\[$k\]"
  lappend top_scan_out "scan_out\[$k\]"
}
set west [concat \
  ring_out_valid [bits ring_out_data 8] ring_in_valid [bits ring_in_data 8] \
  core_rst_n ring_rst_n core_clk ring_clk test_mode scan_en bist_mode bist_start bist_done bist_fail \
  $top_scan_in]
set east $top_scan_out

proc edge_column {names bottom top x} {
  set step [expr {floor(($top - $bottom) / [llength $names] / 0.048) * 0.048}]
  set y [on_track [expr {$bottom + $step / 2.0}] 0.012 0.048]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}
edge_column $west [expr {$die_bottom + 2.0}] $strip_top 0.096
edge_column $east [expr {$die_bottom + 2.0}] $strip_top [expr {$die_width - 0.096}]

# WEST AND EAST EDGES, PARTITION CHAINS
# The partition chains enter u_part0 and leave u_part7 straight across the edge margin, level with the partition's
# pins.
for {set k 0} {$k < $segments} {incr k} {
  lassign [partition_pin $west_partition "scan_in\[$k\]"] px py layer
  place_pin -pin_name "scan_in\[$k\]" -layer $layer -location [list 0.096 $py] -pin_size {0.192 0.024} \
    -force_to_die_boundary
  lassign [partition_pin $east_partition "scan_out\[$k\]"] px py layer
  place_pin -pin_name "scan_out\[$k\]" -layer $layer -location [list [expr {$die_width - 0.096}] $py] -pin_size {0.192 0.024} \
    -force_to_die_boundary
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 11 "pins left unplaced: [lrange $unplaced 0 9]"
}
