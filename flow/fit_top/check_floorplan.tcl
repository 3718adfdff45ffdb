source [file join [file dirname [info script]] .. .. scripts checks common.tcl]

# TARGETS
set channel_limit [limit channel_um 12.0]
set strip_floor [limit strip_um 45.0]     ;# rows under the partitions
set aspect_range [limit top_aspect {3.0 4.0}]
set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_pin_layer M9
set chain_limit [limit chain_flops 800]
set chain_balance [limit chain_balance 0.10]

read_db [input_file FLOORPLAN_DB]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$block getName] ne "fit_top"} { check_stop input "the database holds [$block getName], not fit_top" }

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# FLOW SETTINGS
set config [read [open [input_file FLOORPLAN_CONFIG]]]
foreach {name expected} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers end]] {
  set value missing
  regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value
  check "setting $name" [expr {$value eq $expected}] "$value (expected $expected)"
}

# OUTLINE
set die_setting {}
regexp -line {^export\s+DIE_AREA\s*\??=\s*(.+)$} $config -> die_setting
set die_um [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set matches [expr {[llength $die_setting] == 4}]
foreach value $die_um setting $die_setting {
  if {$setting eq "" || ![string is double $setting] || abs($value - $setting) >= 0.001} { set matches 0 }
}
check "top outline" $matches [format "%.3f x %.3f um (DIE_AREA %s)" [um [$die dx]] [um [$die dy]] \
  [expr {$die_setting eq "" ? "missing" : [string trim $die_setting]}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $aspect_range aspect_low aspect_high
check "top aspect" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "%.2f:1 (band %s to %s)" $aspect $aspect_low $aspect_high]

# PARTITION ROW
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set index [expr {[regexp {(\d+)\D*$} [$inst getName] -> number] ? $number : -1}]
  lappend partitions [list $index $inst]
}
set partitions [lsort -integer -index 0 $partitions]
set names [lmap entry $partitions { [lindex $entry 1] getName }]
check "partition count" [expr {[llength $partitions] == 8 && [lindex $partitions 0 0] == 0 && [lindex $partitions end 0] == 7}] \
  "[llength $partitions] blocks[examples $names]"

set misplaced {}
set previous ""
foreach entry $partitions {
  lassign $entry index inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} { lappend misplaced "$name [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misplaced "$name [$inst getPlacementStatus]" }
  if {$previous ne ""} {
    if {[$box yMin] != [$previous yMin]} { lappend misplaced "$name out of the row" }
    set channel [um [expr {[$box xMin] - [$previous xMax]}]]
    check "channel west of $name" [expr {$channel > 0 && $channel <= $channel_limit}] \
      [format "%.3f um (at most %s um)" $channel $channel_limit]
  }
  set previous $box
}
check "partition placement" [expr {![llength $misplaced]}] \
  "[llength $misplaced] faults in [llength $partitions] blocks fixed at R0 in one row[examples $misplaced]"

# STRIP AND EDGE ROWS
# Rows under the partitions make the strip. Above it, rows may stand only in the two edge margins, west of the first
# partition and east of the last, clear of them by the macro halo; they hold the partition chain port buffers.
set halo_setting missing
regexp -line {^export\s+MACRO_ROWS_HALO_X\s*\??=\s*(\S+)} $config -> halo_setting
check "setting MACRO_ROWS_HALO_X" [string is double -strict $halo_setting] $halo_setting
set halo_x [expr {[string is double -strict $halo_setting] ? round($halo_setting * [$block getDbUnitsPerMicron]) : 0}]
set partition_bottom [expr {[llength $partitions] ? [[[lindex $partitions 0 1] getBBox] yMin] : [$core yMax]}]
set edge_west [expr {[llength $partitions] ? [[[lindex $partitions 0 1] getBBox] xMin] - $halo_x : [$core xMin]}]
set edge_east [expr {[llength $partitions] ? [[[lindex $partitions end 1] getBBox] xMax] + $halo_x : [$core xMax]}]
set row_bottom [$core yMax]
set row_top [$core yMin]
set row_area 0.0
set edge_rows 0
set misplaced_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  if {[$box xMax] <= $edge_west || [$box xMin] >= $edge_east} {
    incr edge_rows
  } elseif {[$box yMax] <= $partition_bottom} {
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  } else {
    lappend misplaced_rows [$row getName]
  }
}
set strip [um [expr {$row_top - $row_bottom}]]
check "strip height" [expr {$strip >= $strip_floor}] [format "%.2f um of rows (at least %s um)" $strip $strip_floor]
check "rows under the partitions" [expr {![llength $misplaced_rows]}] \
  [format "strip rows end at y = %.3f um, partitions start at y = %.3f um; %d edge rows, %d rows beside or over a\
  partition%s" [um $row_top] [um $partition_bottom] $edge_rows [llength $misplaced_rows] [examples $misplaced_rows]]

set stray {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$box yMax] > $row_top && [$box xMax] > $edge_west && [$box xMin] < $edge_east} { lappend stray [$inst getName] }
}
check "cells in the strip" [expr {![llength $stray]}] "[llength $stray] above the strip outside the edge margins[examples $stray]"
puts [format "strip: cells %.1f um2 in %.1f um2 of rows (%.1f%%)" $cell_area $row_area [expr {100.0 * $cell_area / max($row_area, 1.0)}]]

# PINS
# The south edge holds the pin order of the intersect unit and the fabric, west to east.
set south [concat \
  desc_valid [bits desc_data 128] desc_ready \
  req_valid [bits req_addr 48] [bits req_tag 12] req_ready \
  resp_valid [bits resp_tag 12] [bits resp_data 256] resp_credit \
  [bits lane_valid 8] [bits lane_ready 8] [bits lane_kind 16] [bits lane_level 16] \
  [bits lane_crd 256] [bits lane_ref 256]]
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chains }
}
set west [concat core_clk ring_clk core_rst_n ring_rst_n ring_in_valid [bits ring_in_data 8] \
  ring_out_valid [bits ring_out_data 8] test_mode scan_en bist_mode bist_start bist_done bist_fail \
  [bits scan_in $chains]]
set east [bits scan_out $chains]

set wrong_side {}
set wrong_layer {}
set out_of_order {}
set sides {}
set last_x -1
foreach side {south west east} {
  foreach name [set $side] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend wrong_side "$name [expr {$bterm eq "NULL" ? "missing" : "unplaced"}]"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} { lappend wrong_layer "$name on $layer" }
    set found [pin_side $box $die]
    if {$found ne $side} { lappend wrong_side "$name $found" }
    dict incr sides $found
    if {$side eq "south"} {
      if {[$box xMin] <= $last_x} { lappend out_of_order $name }
      set last_x [$box xMin]
    }
  }
}
set counts [join [lmap {side count} $sides {format "%s %d" $side $count}] {, }]
check "pin sides" [expr {![llength $wrong_side]}] "$counts, [llength $wrong_side] misplaced[examples $wrong_side]"
check "south pin order" [expr {![llength $out_of_order]}] \
  "[llength $out_of_order] of [llength $south] west of the pin before them[examples $out_of_order]"
check "pin layers" [expr {![llength $wrong_layer]}] "[llength $wrong_layer] off M2 to M7[examples $wrong_layer]"

set signal_pins 0
set wrong_supply {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend wrong_supply "[$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
check "supply pin layer" [expr {![llength $wrong_supply]}] "[llength $wrong_supply] shapes off $supply_pin_layer[examples [lsort -unique $wrong_supply]]"
set named [expr {[llength $south] + [llength $west] + [llength $east]}]
check "signal pin count" [expr {$signal_pins == $named}] "$signal_pins (the interface names $named)"

# SCAN CHAINS
# The partition is an abstract here, so its segments count no flops and the chain check script
# measures the whole chains. Chains below the segment count must pass u_part0 to u_part7 in order,
# and the top's own chains above it are held to the chain limits.
set segments {}
if {[llength $partitions]} {
  foreach mterm [[[lindex $partitions 0 1] getMaster] getMTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$mterm getName] -> index]} {
      dict set segments $index [list 0 port [$mterm getName] ""]
    }
  }
}
set own_chains {}
set misrouted {}
set own_flops 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  lassign [scan_top_chain $block [$bterm getNet] $segments [llength [$block getInsts]]] flops own end last passed
  incr own_flops $own
  if {$index >= [dict size $segments]} {
    dict set own_chains $index [list $flops $end $last]
    if {[llength $passed]} { lappend misrouted "$index through [join $passed ,]" }
  } elseif {$passed ne $names || $end ne "scan_out\[$index\]"} {
    lappend misrouted "$index through [expr {[llength $passed] ? [join $passed ,] : "no partition"}] to [expr {$end eq "" ? "nothing" : $end}]"
  }
}
check "partition chain route" [expr {[dict size $segments] > 0 && ![llength $misrouted]}] \
  "[llength $misrouted] of $chains chains off their partitions or ports, [dict size $segments] segments a partition[examples $misrouted]"
check_chains "top own chain" $own_chains $chain_limit $chain_balance
set scan_flops [scan_flop_count $block]
check "top scan flops on chains" [expr {$own_flops == $scan_flops}] "$own_flops of $scan_flops"

check_done check_floorplan
