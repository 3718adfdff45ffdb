# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4 and up, and M5's 19 ohm/um is the
# nearer figure.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::trunk_step 60.0   ;# um between trunk repeaters, at most
set trunk_depth 3.0   ;# um from the top of the strip to the trunk row

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_x {box} {
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters at equal steps from x_from to x_to; the last one stands at x_to and drives what follows.
proc trunk_segment {input x_from x_to y prefix} {
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / $::trunk_step)))}]
  set net $input
  for {set i 1} {$i <= $steps} {incr i} {
    set x [expr {$x_from + ($x_to - $x_from) * $i / double($steps)}]
    set net [clock_buffer $::trunk_master ${prefix}_$i $x $y $net]
  }
  return $net
}

# Splits the columns in two halves, each fed from its own mean, down to one column a branch.
proc trunk_branch {input x y columns prefix} {
  if {[llength $columns] == 1} {
    return [list [list [lindex $columns 0] $input]]
  }
  set half [expr {[llength $columns] / 2}]
  set leaves {}
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] side {w e} {
    set centre [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set net [trunk_segment $input $x $centre $y ${prefix}$side]
    lappend leaves {*}[trunk_branch $net $centre $y $part ${prefix}$side]
  }
  return $leaves
}

# CLOCK GATE CLONES
# A gate that drives a whole partition slice (268 registers) needs a tree of about 210 ps behind it, so its enable is
# checked that much before the registers' edge. The response-tag enables then missed setup by up to 123 ps after the
# tree. Cloned in runs of 72 registers (top-5), they still missed by 102 ps at sign-off, the gate's clock pin 268 ps
# ahead of the registers' mean, and one uncloned gate whose registers spread over 145 um of the strip broke the
# clock slew limit on five pins. Gates are therefore cloned into runs of at most 24 registers and 40 um along the
# strip, each clone beside its registers, so that a clone drives its run through one level of buffers at most. Every
# clone takes the same clock, enable and test enable.
set clock_net [[$block findBTerm core_clk] getNet]
set clone_limit 24
set clone_span 40.0
set cloned 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} { lappend loads [list [centre_x [$load getBBox]] $load] }
  }
  if {![llength $loads]} continue
  set loads [lsort -real -index 0 $loads]
  # Runs along the strip: a new run starts at the count or span limit.
  set runs {}
  set run {}
  foreach load $loads {
    if {[llength $run] && ([llength $run] >= $clone_limit || [lindex $load 0] - [lindex $run 0 0] > $clone_span)} {
      lappend runs $run
      set run {}
    }
    lappend run $load
  }
  lappend runs $run
  if {[llength $runs] < 2} continue
  set group 0
  foreach members $runs {
    if {$group == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$group"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[$gated getName]_clone$group"]
      $output setSigType CLOCK
      [$clone findITerm GCLK] connect $output
      foreach member $members {
        set load [lindex $member 1]
        $load disconnect
        $load connect $output
      }
      incr cloned
    }
    set x 0.0
    set y 0.0
    foreach member $members {
      set box [[lindex $member 1] getBBox]
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    $clone setLocation [dbu [expr {$x / [llength $members]}]] [dbu [expr {$y / [llength $members]}]]
    $clone setPlacementStatus PLACED
    incr group
  }
}
if {$cloned} {
  global_connect
  detailed_placement
}
utl::info FLW 41 "clock gates: $cloned clones for runs of more than $clone_limit registers or $clone_span um"

# PARTITIONS AND STRIP
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fit_part"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
# The strip's rows are those under the partitions; the edge rows beside the partition row are not part of it.
set partition_bottom [[$block getCoreArea] yMax]
foreach inst $partitions { set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}] }
set strip_top 0
foreach row [$block getRows] {
  set row_top [[$row getBBox] yMax]
  if {$row_top <= $partition_bottom} { set strip_top [expr {max($strip_top, $row_top)}] }
}
set strip_top [um $strip_top]
set core [$block getCoreArea]

# TRUNK
# core_clk enters on the west edge and is carried to the middle of the strip, from where a binary trunk along the
# top rows of the strip reaches the middle of every partition column with the same number of repeaters and the
# same wire. Each column end feeds its partition's tap and the strip's leaf taps under the partition.
set sinks [$clock_net getITerms]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_y [expr {$strip_top - $trunk_depth}]
set root_x [expr {[um [$core xMin]] + 2.0}]
set root_net [clock_buffer $::trunk_master clk_trunk_root $root_x [um [$pin_box yMin]] $clock_net]
foreach iterm $sinks {
  $iterm disconnect
}

set columns [lmap inst $partitions { centre_x [$inst getBBox] }]
set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
set feed_net [trunk_segment $root_net $root_x $middle $trunk_y clk_trunk_feed]
set column_nets [trunk_branch $feed_net $middle $trunk_y $columns clk_trunk_]

# COLUMN TAPS
# Each column end drives its partition's tap and a strip root. The strip root drives a tap for the strip's clock
# gates and two leaf taps for the strip's other registers, one in the middle of each half of the column. The
# balance step delays the strip root by what the whole column lacks and each tap below it by the rest.
set leaf_taps {}
set gate_taps {}
set strip_taps {}
set leaf_y [expr {([um [$core yMin]] + $strip_top) / 2.0}]
set column_width [expr {[lindex $columns 1] - [lindex $columns 0]}]
foreach inst $partitions entry $column_nets index [lsearch -all $partitions *] {
  lassign $entry x column_net
  set pin [$inst findITerm core_clk]
  set pin_x [centre_x [$pin getBBox]]
  set tap_net [clock_buffer $tap_master clk_tap_part$index $pin_x [expr {$strip_top - 1.0}] $column_net]
  $pin connect $tap_net
  set strip_net [clock_buffer $tap_master clk_strip$index $x [expr {$trunk_y - 3.0}] $column_net]
  lappend strip_taps [list $x $strip_net]
  lappend gate_taps [list $x [clock_buffer $tap_master clk_gate$index $x $leaf_y $strip_net]]
  foreach offset [list -0.25 0.25] side {w e} {
    set leaf_x [expr {$x + $offset * $column_width}]
    lappend leaf_taps [list $leaf_x [clock_buffer $tap_master clk_leaf${index}$side $leaf_x $leaf_y $strip_net]]
  }
}

# LEAF CLUSTERS
# Every other sink of core_clk joins the tap nearest along the strip: clock gates their column's gate tap, flops a
# leaf tap. The clock mux hangs on the strip root itself, since its two gates and the ring tree behind it take
# about as long as a leaf tap and its tree.
proc nearest {taps x} {
  set best {}
  set best_distance 1e9
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x)}]
    if {$distance < $best_distance} {
      set best [lindex $tap 1]
      set best_distance $distance
    }
  }
  return $best
}

foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {$master eq [[lindex $partitions 0] getMaster]} continue
  set x [centre_x [$iterm getBBox]]
  if {[string match ICG* [$master getName]]} {
    $iterm connect [nearest $gate_taps $x]
  } elseif {[$master isSequential]} {
    $iterm connect [nearest $leaf_taps $x]
  } else {
    $iterm connect [nearest $strip_taps $x]
  }
}

# NETS FOR THE TREE BUILDER
# Only the listed nets get a tree, so the leaf nets, every gated clock and the clock mux output are named here,
# and ring_clk gets a small tree of its own. The trunk is left as built.
set pending [lmap tap [concat $leaf_taps $gate_taps] { lindex $tap 1 }]
set tree_nets [lmap net $pending { $net getName }]
lappend pending [[$block findBTerm ring_clk] getNet]
lappend tree_nets ring_clk
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq [[lindex $partitions 0] getMaster] || [[$inst getMaster] isSequential] && ![string match ICG* $master]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set gated [$output getNet]
      if {[lsearch -exact $tree_nets [$gated getName]] >= 0} continue
      lappend tree_nets [$gated getName]
      lappend pending $gated
    }
  }
}
utl::info FLW 40 [format "clock trunk: %d columns, trunk at y %.2f um, %d leaf and %d gate taps, %d nets for the tree builder" \
  [llength $columns] $trunk_y [llength $leaf_taps] [llength $gate_taps] [llength $tree_nets]]

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
