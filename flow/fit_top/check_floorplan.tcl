# TARGETS
set channel_limit 12.0   ;# um between neighbouring partitions
set strip_floor 45.0     ;# um of rows under the partitions
set aspect_range {3.0 4.0}
set signal_top_layer M7
set supply_pin_layer M9

set failures {}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# FLOW SETTINGS
set config [read [open $::env(FLOORPLAN_CONFIG)]]
if {![regexp -line {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> value]} {
  lappend failures "setting MAX_ROUTING_LAYER is missing"
} elseif {$value ne $signal_top_layer} {
  lappend failures "setting MAX_ROUTING_LAYER is $value, not $signal_top_layer"
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  lappend failures [format "outline aspect %.2f outside %s to %s" $aspect {*}$aspect_range]
}

# PARTITION ROW
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    lappend failures "macro [$inst getName] carries no index"
    continue
  }
  lappend partitions [list $index $inst]
}
if {[llength $partitions] != 8} {
  lappend failures "[llength $partitions] partitions, not 8"
}
set partitions [lsort -integer -index 0 $partitions]
set previous {}
foreach entry $partitions {
  lassign $entry index inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} { lappend failures "[$inst getName] is [$inst getOrient], not R0" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "[$inst getName] is not fixed" }
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [$previous xMax]}]]
    if {$channel <= 0 || $channel > $channel_limit} {
      lappend failures [format "channel west of %s is %.3f um" [$inst getName] $channel]
    }
    if {[$box yMin] != [$previous yMin]} { lappend failures "[$inst getName] is out of the row" }
  }
  set previous $box
}

# STRIP
set row_top 0
foreach row [$block getRows] { set row_top [expr {max($row_top, [[$row getBBox] yMax])}] }
set row_bottom [$core yMax]
foreach row [$block getRows] { set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}] }
set strip [um [expr {$row_top - $row_bottom}]]
if {$strip < $strip_floor} { lappend failures [format "strip of %.1f um, below %.0f um" $strip $strip_floor] }
if {[llength $partitions] && $row_top > [[[lindex $partitions 0 1] getBBox] yMin]} {
  lappend failures "rows reach under the partitions"
}
set stray 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[[$inst getBBox] yMax] > $row_top} { incr stray }
}
if {$stray} { lappend failures "$stray cells outside the strip" }
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "outline %.2f x %.2f um (%.2f:1), strip %.1f um, cells %.1f um2 in %.1f um2 of rows (%.1f%%)" \
  [um [$die dx]] [um [$die dy]] $aspect $strip $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# PINS
proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}
proc edge_of {x y die} {
  if {$y == [$die yMin] || $y - [$die yMin] < 200} { return south }
  if {[$die xMax] - $x < 200} { return east }
  if {$x - [$die xMin] < 200} { return west }
  return north
}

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

set last_x -1
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { lappend failures "pin $name is missing or unplaced"; continue }
  lassign [pin_centre $bterm] x y layer
  if {[edge_of $x $y $die] ne "south"} { lappend failures "pin $name is not on the south edge" }
  if {$x <= $last_x} { lappend failures "pin $name is out of the south order" }
  set last_x $x
}
foreach {side names} [list west $west east $east] {
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { lappend failures "pin $name is missing or unplaced"; continue }
    lassign [pin_centre $bterm] x y layer
    if {[edge_of $x $y $die] ne $side} { lappend failures "pin $name is not on the $side edge" }
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend failures "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
set named [expr {[llength $south] + [llength $west] + [llength $east]}]
if {$signal_pins != $named} { lappend failures "$signal_pins signal pins, against $named in the interface" }

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
  if {[llength $failures] > 20} { puts "FAIL ... [expr {[llength $failures] - 20}] more" }
  exit 1
}
puts "check_floorplan: top floorplan passes"
