source [file join [file dirname [info script]] .. scripts checks common.tcl]

# TARGETS
# The utilization band is 40% to 52% on the placed partition. On the final one (FLOORPLAN_STAGE
# final) it runs from the figure that the next smaller outline would give up to 52%.
set outline [limit partition_outline_um {105.0 210.0}]
set utilization_target [limit utilization_pct 52.0]
set utilization_floor [limit utilization_floor_pct 40.0]
set keep_out 2.0              ;# um around every SRAM
set signal_layers {M2 M3 M4 M5 M6}
set supply_pin_layer M6
set segment_limit [limit segment_flops 100]   ;# a chain of 800 over eight partitions
set chain_balance [limit chain_balance 0.10]
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]

read_db [input_file FLOORPLAN_DB]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
set config [read [open [input_file FLOORPLAN_CONFIG]]]
foreach {name expected} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers end]] {
  set value missing
  regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value
  check "setting $name" [expr {$value eq $expected}] "$value (expected $expected)"
}

# OUTLINE
lassign $outline width height
set figure [format "%.3f x %.3f um (plan %s x %s um)" [um [$die dx]] [um [$die dy]] $width $height]
check "partition outline" [expr {abs([um [$die dx]] - $width) < 0.01 && abs([um [$die dy]] - $height) < 0.01}] $figure
set aspect [expr {double([$die dy]) / [$die dx]}]
check "partition aspect" [expr {abs($aspect - 2.0) < 0.01}] [format "1:%.3f (plan 1:2)" $aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check "SRAM count" [expr {[llength $macros] == 6}] "[llength $macros] (expected 6)"
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set keep_out_boxes {}
set sram_bottom [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
    incr pin_count
  }
  set pin_x [expr {$pin_x / max($pin_count, 1)}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$macro_middle < $core_middle} {
    set faces_logic [expr {$pin_x > $macro_middle}]
    set gap [um [expr {[$box xMin] - [$core xMin]}]]
  } else {
    set faces_logic [expr {$pin_x < $macro_middle}]
    set gap [um [expr {[$core xMax] - [$box xMax]}]]
  }
  check "SRAM $name placement" [expr {$faces_logic && $gap < 0.1}] \
    [format "%s, pins %s the logic, %.3f um from the core edge" [$inst getOrient] [expr {$faces_logic ? "face" : "away from"}] $gap]
  set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
  lappend keep_out_boxes [list \
    [expr {max([um [$box xMin]] - $keep_out, [um [$core xMin]])}] [expr {max([um [$box yMin]] - $keep_out, [um [$core yMin]])}] \
    [expr {min([um [$box xMax]] + $keep_out, [um [$core xMax]])}] [expr {min([um [$box yMax]] + $keep_out, [um [$core yMax]])}]]
}

# KEEP-OUTS AND UTILIZATION
# Cell area counts taps, buffers and clock cells, and leaves fill and decap out.
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  foreach keep $keep_out_boxes {
    lassign $keep left bottom right top
    if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $bottom && [um [$box yMin]] < $top} {
      incr intruders
      break
    }
  }
}
check "SRAM keep-outs" [expr {$intruders == 0}] "$intruders cells inside a ${keep_out} um keep-out"

# Area of the union of the keep-out boxes, strip by strip between their x edges.
set edges {}
foreach keep $keep_out_boxes { lappend edges [lindex $keep 0] [lindex $keep 2] }
set edges [lsort -real -unique $edges]
set blocked 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach keep $keep_out_boxes {
    if {[lindex $keep 0] <= $left && [lindex $keep 2] >= $right} { lappend spans [list [lindex $keep 1] [lindex $keep 3]] }
  }
  set covered 0.0
  set reach -1e9
  foreach span [lsort -real -index 0 $spans] {
    lassign $span bottom top
    if {$top <= $reach} continue
    set covered [expr {$covered + $top - max($bottom, $reach)}]
    set reach $top
  }
  set blocked [expr {$blocked + ($right - $left) * $covered}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $blocked}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# The outline moves in steps of 1 x 2 um, which keep 1:2. The next smaller core loses
# (2 width + height - 2) um2 with the SRAM columns unchanged, so a final figure below the floor
# means that outline would still meet the target.
if {$stage eq "final"} {
  set smaller_free [expr {$free_area - (2.0 * [um [$core dx]] + [um [$core dy]] - 2.0)}]
  set utilization_floor [expr {$utilization_target * $smaller_free / $free_area}]
}
check "utilization ($stage)" [expr {$utilization >= $utilization_floor && $utilization <= $utilization_target}] \
  [format "%.1f%% (band %.1f%% to %.1f%%), cells %.1f um2 over core %.1f um2 less SRAMs with keep-out %.1f um2" \
    $utilization $utilization_floor $utilization_target $cell_area $core_area $blocked]

# PINS
# Ring and scan pins sit on the west and east edges in the south band, below the SRAM columns.
set wrong_side {}
set wrong_layer {}
set above_band {}
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend wrong_side "$name unplaced"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} { lappend wrong_layer "$name on $layer" }
    continue
  }
  if {$layer ni $signal_layers} { lappend wrong_layer "$name on $layer" }
  set side [pin_side $box $die]
  if {[regexp {^(ring_in_|scan_in)} $name]} {
    set expected west
  } elseif {[regexp {^(ring_out_|scan_out)} $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} { lappend wrong_side "$name $side" }
  if {$side in {west east} && [$box yMax] > $sram_bottom} { lappend above_band $name }
  dict incr sides $side
}
set counts [join [lmap {side count} $sides {format "%s %d" $side $count}] {, }]
check "pin sides" [expr {![llength $wrong_side]}] "$counts, [llength $wrong_side] misplaced[examples $wrong_side]"
check "pin layers" [expr {![llength $wrong_layer]}] "[llength $wrong_layer] off their layers[examples $wrong_layer]"
check "ring and scan pins below the SRAMs" [expr {![llength $above_band]}] \
  "[llength $above_band] above the lowest SRAM at y = [format %.3f [um $sram_bottom]] um[examples $above_band]"

# SCAN SEGMENTS
# Each scan_in[k] is followed to its scan_out. The partition's segments are one eighth of a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} { incr scan_flops }
}
set segments {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  lassign {0 end "" ""} flops kind reached last
  if {$net ne "NULL"} { lassign [scan_segment $block $net] flops kind reached last }
  dict set segments $index [list $flops [expr {$kind eq "port" ? $reached : ""}] $last]
}
check_chains "partition segment" $segments $segment_limit $chain_balance
set total 0
dict for {index segment} $segments { incr total [lindex $segment 0] }
check "scan flops on segments" [expr {$total == $scan_flops}] "$total of $scan_flops"

check_done check_floorplan
