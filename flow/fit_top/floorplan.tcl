set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PARTITIONS, WEST TO EAST
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fit_part"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    utl::error FLW 1 "partition [$inst getName] carries no index"
  }
  lappend partitions [list $index $inst]
}
if {[llength $partitions] != 8} {
  utl::error FLW 2 "found [llength $partitions] fit_part instances, expected 8"
}
set partitions [lsort -integer -index 0 $partitions]

# Origins sit on a multiple of every vertical pitch (M3 36, M5 48, M7 64 nm) and of the horizontal M4 and M6 pitches
# (48, 64 nm), so the partition's own tracks and pins coincide with the top's.
set grid_x [expr {round(0.576 * $dbu)}]
set grid_y [expr {round(0.192 * $dbu)}]

set master [[lindex $partitions 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {round($::env(TOP_CHANNEL_UM) * $dbu)}]
set pitch [expr {int(ceil(double($width + $channel) / $grid_x)) * $grid_x}]
set span [expr {7 * $pitch + $width}]
set x0 [expr {([$die xMax] - $span) / 2 / $grid_x * $grid_x}]
set y0 [expr {([$core yMax] - $height) / $grid_y * $grid_y}]

if {$x0 < [$core xMin] || $x0 + $span > [$core xMax]} {
  utl::error FLW 3 "partition row of [expr {$span / double($dbu)}] um does not fit the core"
}
set strip_um [expr {($y0 - [$core yMin]) / double($dbu) - $::env(MACRO_ROWS_HALO_Y)}]
if {$strip_um < $::env(TOP_STRIP_MIN_UM)} {
  utl::error FLW 6 "strip of $strip_um um under the partitions is below $::env(TOP_STRIP_MIN_UM) um"
}
set channel_um [expr {($pitch - $width) / double($dbu)}]
if {$channel_um > 12.0} {
  utl::error FLW 4 "channel of $channel_um um is above the 12 um limit"
}

foreach entry $partitions {
  lassign $entry index inst
  $inst setOrient R0
  $inst setLocation [expr {$x0 + $index * $pitch}] $y0
  $inst setPlacementStatus FIRM
}
utl::info FLW 5 [format "partitions at x %.3f pitch %.3f (channel %.3f um), y %.3f to %.3f" \
  [expr {$x0 / double($dbu)}] [expr {$pitch / double($dbu)}] $channel_um \
  [expr {$y0 / double($dbu)}] [expr {($y0 + $height) / double($dbu)}]]

# PINS
source $::env(TOP_FLOW_DIR)/pins.tcl
