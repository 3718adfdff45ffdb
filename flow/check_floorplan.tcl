# TARGETS
set utilization_target 52.0   ;# percent, on the final partition
set utilization_floor 40.0    ;# percent, below which the outline is too large
set keep_out 2.0              ;# um around every SRAM
set signal_layers {M2 M3 M4 M5 M6}
set supply_pin_layer M6
set chain_limit 800
set chain_balance 0.10

set failures {}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# FLOW SETTINGS
set config [read [open $::env(FLOORPLAN_CONFIG)]]
foreach {name expected} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers end]] {
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
    lappend failures "setting $name is missing"
  } elseif {$value ne $expected} {
    lappend failures "setting $name is $value, not $expected"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 6} {
  lappend failures "[llength $macros] SRAMs, not 6"
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set keep_out_boxes {}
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
    set flush [expr {[um [expr {[$box xMin] - [$core xMin]}]] < 0.1}]
  } else {
    set faces_logic [expr {$pin_x < $macro_middle}]
    set flush [expr {[um [expr {[$core xMax] - [$box xMax]}]] < 0.1}]
  }
  if {!$faces_logic} { lappend failures "SRAM $name ([$inst getOrient]) has its pins away from the logic" }
  if {!$flush} { lappend failures "SRAM $name is not flush with the core edge" }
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
if {$intruders} { lappend failures "$intruders cells inside an SRAM keep-out" }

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
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
if {$utilization > $utilization_target || $utilization < $utilization_floor} {
  lappend failures [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization $utilization_floor $utilization_target]
}
puts [format "outline %.2f x %.2f um, core %.1f um2, SRAMs with keep-out %.1f um2, cells %.1f um2, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] $core_area $blocked $cell_area $utilization]

# PINS
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend failures "pin $name is not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} { lappend failures "supply pin $name on $layer, not $supply_pin_layer" }
    continue
  }
  if {$layer ni $signal_layers} { lappend failures "pin $name on $layer" }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side north
  }
  if {[regexp {^(ring_in_|scan_in)} $name]} {
    set expected west
  } elseif {[regexp {^(ring_out_|scan_out)} $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} { lappend failures "pin $name on the $side edge, not $expected" }
  dict incr sides $side
}
puts "pins: [join [lmap {side count} $sides {format "%s %d" $side $count}] {, }]"

# SCAN CHAINS
# A chain is followed from scan_in[k] through scan flops (SI of an SDFH, or B1 of a reset
# flop's scan mux) and the lockup latch to scan_out[k]. Buffers that repair put on the scan
# nets are passed through, and functional loads on the same nets are ignored.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
        set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
        return [list flop [[$flop findITerm QN] getNet]]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list latch [[$inst findITerm Q] getNet]]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return [list end ""]
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
  } elseif {[string match DFFASRHQN* $master]} {
    incr scan_flops
    set mux [$block findInst [$inst getName]_scan_mux]
    if {$mux ne "NULL" && [[$mux findITerm B1] getNet] ne "NULL"} { incr stitched }
  }
}
if {$stitched == 0} {
  lappend failures "scan chains: none of $scan_flops scan flops is stitched"
} else {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set reached ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      lassign [scan_successor $net] kind next
      if {$kind eq "flop"} {
        incr length
      } elseif {$kind ne "latch"} {
        set reached $next
        break
      }
      set net $next
    }
    if {$reached ne "scan_out\[$index\]"} {
      lappend failures "scan chain $index ends at '$reached', not scan_out\[$index\]"
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > $chain_limit} { lappend failures "scan chain of $longest flops, above $chain_limit" }
  if {$longest - $shortest > $chain_balance * $longest} {
    lappend failures "scan chains from $shortest to $longest flops, beyond [expr {int($chain_balance * 100)}]%"
  }
  set total [tcl::mathop::+ {*}$lengths]
  puts "scan: [llength $lengths] chains of $shortest to $longest flops, $total of $scan_flops scan flops on chains"
  if {$total != $scan_flops} { lappend failures "[expr {$scan_flops - $total}] scan flops on no chain" }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
