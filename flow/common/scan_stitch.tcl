set block [ord::get_db_block]
set db [ord::get_db]

proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      dict set bits $index $bterm
    }
  }
  return [lmap index [lsort -integer [dict keys $bits]] { dict get $bits $index }]
}

proc threshold_of {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> threshold
  return $threshold
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CHAIN PORTS
# Counts come from the netlist's ports. Ports below the segment count of the hardened
# partitions carry the chains through them, and this level stitches the ports above.
set scan_inputs [bus_bits scan_in]
set scan_outputs [bus_bits scan_out]
if {![llength $scan_inputs] || [llength $scan_inputs] != [llength $scan_outputs]} {
  error "scan stitch: [llength $scan_inputs] scan_in and [llength $scan_outputs] scan_out bits"
}

set partition_segments 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set segments [llength [lsearch -all -glob [lmap mterm [$master getMTerms] { $mterm getName }] {scan_in\[*\]}]]
  set partition_segments [tcl::mathfunc::max $partition_segments $segments]
}
set first_port $partition_segments
set chain_count [expr {[llength $scan_inputs] - $first_port}]
if {$chain_count <= 0} {
  error "scan stitch: no scan ports above the $partition_segments partition segments"
}

# CHAIN FLOPS
# A flop with an asynchronous reset has no ASAP7 scan twin. It is shifted through an AO22 in
# front of D (A1 data, A2 scan_en_n, B1 scan input, B2 scan_en), which the scan swap inserts and
# this script adds where the swap has not run. The tester holds every reset released in shift.
set chain_flops {}
set scan_inputs_of {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend chain_flops $inst
    dict set scan_inputs_of $inst [$inst findITerm SI]
  } elseif {[string match DFFASR* $master]} {
    lappend chain_flops $inst
    set mux [$block findInst "[$inst getName]_scan_mux"]
    dict set scan_inputs_of $inst [expr {$mux eq "NULL" ? "" : [$mux findITerm B1]}]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr unscanned $master
  }
}
dict for {master count} $unscanned {
  puts "scan stitch: $count $master left off the chains"
}
if {[llength $chain_flops] < $chain_count} {
  error "scan stitch: [llength $chain_flops] flops for $chain_count chains"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_disable [$block findNet scan_en_n]
set added_muxes 0
dict for {inst scan_input} $scan_inputs_of {
  if {$scan_input ne ""} {
    if {[$scan_input getNet] ne "NULL"} { error "scan stitch: [$inst getName] is already stitched" }
    continue
  }
  if {$scan_disable eq "NULL"} {
    set scan_disable [odb::dbNet_create $block scan_en_n]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_[threshold_of $inst]] scan_en_inverter]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $scan_disable
    place_beside $inverter $inst
  }
  set name [$inst getName]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_[threshold_of $inst]] ${name}_scan_mux]
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  set muxed [odb::dbNet_create $block ${name}_scan_d]
  $data_pin disconnect
  $data_pin connect $muxed
  if {$data ne "NULL"} { [$mux findITerm A1] connect $data }
  [$mux findITerm A2] connect $scan_disable
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed
  place_beside $mux $inst
  dict set scan_inputs_of $inst [$mux findITerm B1]
  incr added_muxes
}

# SYNCHRONIZER PAIRS
# A chain must not end on the first stage of a synchronizer, whose output may drive only the
# second stage. Each first stage is kept directly ahead of the flop that it feeds.
# Synthesis may rename the flop, so the nets at its output are searched for the name too.
set second_stage {}
foreach inst $chain_flops {
  set output [[$inst findITerm QN] getNet]
  set names [list [$inst getName]]
  if {$output ne "NULL"} {
    lappend names [$output getName]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend names [[[$load findITerm Y] getNet] getName]
      }
    }
  }
  if {[lsearch -regexp $names {(^|[./])stage1([^0-9A-Za-z_]|$)}] < 0} continue
  set pending [list $output]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $load_master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match *_scan_mux [$load getName]] && $pin eq "A1"} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[dict exists $scan_inputs_of $load] && $pin eq "D"} {
        lappend found $load
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan stitch: synchronizer stage [$inst getName] feeds [llength $found] flops"
  }
  dict set second_stage $inst [lindex $found 0]
}
set follows_first {}
dict for {first second} $second_stage { dict set follows_first $second $first }

# ORDER
# Units (a flop, or a synchronizer pair) are cut by height into one band for each chain, and
# each band runs west to east, from the scan_in pins on the west edge to the scan_out pins on
# the east edge.
set units {}
foreach inst $chain_flops {
  if {[dict exists $follows_first $inst]} continue
  set members [list $inst]
  if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
  lassign [[lindex $members end] getLocation] x y
  lappend units [list $x $y [$inst getName] $members]
}
set units [lsort -integer -index 1 [lsort -dictionary -index 2 $units]]

set flop_count [llength $chain_flops]
set sequence {}
set band {}
set band_flops 0
set band_end 1
foreach unit $units {
  lappend band $unit
  incr band_flops [llength [lindex $unit 3]]
  if {$band_flops >= $band_end * $flop_count / double($chain_count) || $unit eq [lindex $units end]} {
    foreach member [lsort -integer -index 0 $band] { lappend sequence {*}[lindex $member 3] }
    set band {}
    incr band_end
  }
}

# Cuts fall at equal counts and move one flop on where they would split a pair.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {int(round(($chain + 1) * $flop_count / double($chain_count)))}]
  if {[dict exists $second_stage [lindex $sequence [expr {$end - 1}]]]} { incr end }
  lappend chains [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

# STITCHING
# Each scan port meets a buffer of its own, as port buffering gives the functional ports.
proc pin_anchor {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

set lockups [expr {$partition_segments == 0}]
set lengths {}
set port_index $first_port
foreach chain $chains {
  set scan_in_port [lindex $scan_inputs $port_index]
  set port_net [$scan_in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in_$port_index]
    $scan_in_port connect $port_net
  }
  set first [lindex $chain 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[threshold_of $first]] scan_in_buffer_$port_index]
  lassign [pin_anchor $scan_in_port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_${port_index}_buffered]
  [$buffer findITerm Y] connect $net

  foreach flop $chain {
    [dict get $scan_inputs_of $flop] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $net
    }
  }

  set last [lindex $chain end]
  if {[dict exists $second_stage $last]} {
    error "scan stitch: chain $port_index ends on synchronizer stage [$last getName]"
  }

  # A partition's segment ends in a latch that is open while the clock is low, so the next
  # partition's first flop gets half a cycle of hold margin whatever the clock arrivals.
  # The latch stays beside the last flop, on the same clock leaf. Placed at the port, its clock
  # pin hung at the end of a long wire and missed the 60 ps clock slew limit (179 ps).
  if {$lockups} {
    set latch [odb::dbInst_create $block [$db findMaster DLLx2_ASAP7_75t_[threshold_of $last]] scan_lockup_$port_index]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_${port_index}_q]
    [$latch findITerm Q] connect $net
    place_beside $latch $last
    set last $latch
  }

  # The output buffer drives the wire to the east edge from beside the chain's end.
  set port [lindex $scan_outputs $port_index]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_[threshold_of $last]] scan_out_buffer_$port_index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_out_${port_index}_buffered]
  [$buffer findITerm Y] connect $net
  place_beside $buffer $last

  # The RTL ties scan_out low. The tie and its buffers go.
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }

  lappend lengths [llength $chain]
  incr port_index
}
global_connect

# SUMMARY
puts "scan stitch: $flop_count flops on $chain_count chains from scan port $first_port,\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $added_muxes scan muxes added, [dict size $second_stage] synchronizer pairs"
if {$lockups} {
  puts "scan stitch: lockup latch at the end of each of the $chain_count chains"
}
puts "scan stitch: chain lengths $lengths"
