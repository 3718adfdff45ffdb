set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf net of the register tree, so the macro is clocked
# with the flops around it.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only leaves whose buffers lead straight back to the SRAM's own clock net qualify. A leaf behind
# a clock gate would stop the macro whenever the gate is closed.
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

set leaf_drivers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      dict lappend leaf_drivers [tree_root $net] $driver
      break
    }
  }
}

set sram_leaf_count 0
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  if {![dict exists $leaf_drivers $root_name]} { error "cts: no register leaf on $root_name" }
  lassign [pin_center $pin] pin_x pin_y
  set best ""
  foreach driver [dict get $leaf_drivers $root_name] {
    lassign [pin_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  # The SRAM gets a leaf of its own, a copy of the nearest leaf buffer fed from that buffer's
  # input and placed beside the clock pin. Hung on the leaf net itself (record 012), the two SRAM
  # pins 23 and 44 um away slowed the clock edge of the leaf's eight flops to 81 ps.
  set parent [[[$best getInst] findITerm A] getNet]
  set macro_box [[$pin getInst] getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set name sram_clock_leaf_[incr sram_leaf_count]
  set master [[$best getInst] getMaster]
  set leaf [odb::dbInst_create $block $master $name]
  set x [expr {$pin_x + $side * [ord::microns_to_dbu 3.0] - ($side < 0 ? [$master getWidth] : 0)}]
  $leaf setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  puts [format "cts: %s clk on its own leaf %s (%s) off %s, its neighbour %.1f um away" \
    [[$pin getInst] getName] $name [[[$best getInst] getMaster] getName] [$parent getName] \
    [ord::dbu_to_microns $best_distance]]
}

# LEAF SPLIT
# The builder gives each clock gate's branch leaves of its own, and a few of them span the partition: in run part-9
# the leaf of context 3's gate in u_desc_intake drove 7 flops over 97 um and its edge reached 70.1 ps at the
# typical corner, against the clock slew limit of 60 ps. A leaf whose sinks span more than 70 um (half perimeter
# of their box) keeps the half nearer its buffer, and the far half gets a copy of the buffer at its centre, fed
# from the same parent net, so that both halves stay at the same depth of the tree.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set sinks {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} { set leaf 1 }
    lappend sinks [concat [list $iterm] [pin_center $iterm]]
  }
  if {!$leaf || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[ord::dbu_to_microns [expr {$width + $height}]] <= 70} continue
  lassign [pin_center $driver] driver_x driver_y
  set axis [expr {$width >= $height ? 1 : 2}]
  set origin [expr {$axis == 1 ? $driver_x : $driver_y}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set low_mid [lindex $low [expr {[llength $low] / 2}] $axis]
  set high_mid [lindex $high [expr {[llength $high] / 2}] $axis]
  set far [expr {abs($high_mid - $origin) >= abs($low_mid - $origin) ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set name clock_leaf_split_[incr split_count]
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation [expr {$sum_x / [llength $far] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "cts: leaf %s split, %d of %d sinks over %.1f um to %s" [$net getName] [llength $far] \
    [llength $sinks] [ord::dbu_to_microns [expr {$width + $height}]] $name]
}
puts "cts: $split_count leaves split"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean arrival, which the SDC takes only once the tree is
# marked built. The flow has dropped SDC_FILE by now, so the path comes under the part's own name.
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
estimate_parasitics -placement

# BRANCH BALANCE
# The builder gives each clock gate and the ring clock mux a tree of its own and evens them out
# only roughly. On the first tree, neighbouring flops under different gates differed by 41 ps at
# the 90th percentile (slow corner), and the ring registers, which share core_clk with the rest
# in shift, ran 110 ps early, so most scan shift paths missed hold. Every branch whose flops run
# early gets delay cells on its clock input until its mean latency comes within 10 ps of the
# median that the tree had before. The mux branch goes first, since the ring's gates hang below it.
proc branch_of {pin} {
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc branch_latencies {} {
  set by_branch {}
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {![dict exists $corners slow]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} continue
    set latency [expr {[dict get $corners slow] * 1e12}]
    lappend all $latency
    set branch [branch_of $iterm]
    if {$branch ne ""} { dict lappend by_branch $branch $latency }
  }
  set sorted [lsort -real $all]
  set means {}
  dict for {branch values} $by_branch {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [lindex $sorted [expr {[llength $sorted] / 2}]] $means]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list -load_pins [list [get_pins [$inst getName]/CLK]]]
  }
  return [list -net [get_nets [[[$inst getFirstOutput] getNet] getName]]]
}

set delay_cells [get_lib_cells {*/BUFx2_ASAP7_75t_R */HB1xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
set balance_count 0
set target [lindex [branch_latencies] 0]
for {set round 0} {$round < 8} {incr round} {
  lassign [branch_latencies] median means
  set early {}
  dict for {branch mean} $means {
    if {$target - $mean >= 10} { dict set early $branch [expr {$target - $mean}] }
  }
  set muxes [dict filter $early script {branch deficit} { expr {![string match ICG* [[$branch getMaster] getName]]} }]
  if {[dict size $muxes]} { set early $muxes }
  dict for {branch deficit} $early {
    set cell [expr {$deficit > 40 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set name clock_balance_$balance_count
    insert_buffer -buffer_cell $cell {*}[clock_input $branch] \
      -location [lmap value [$branch getLocation] { ord::dbu_to_microns $value }] \
      -buffer_name $name -net_name ${name}_net
    incr balance_count
  }
  puts [format "cts: balance round %d, target %.1f ps, median %.1f ps, %d branches delayed" \
    $round $target $median [dict size $early]]
  if {![dict size $early]} break
  estimate_parasitics -placement
}
set_dont_use $delay_cells
lassign [branch_latencies] median means
set spread [lsort -real [dict values $means]]
puts [format "cts: branch means %.1f to %.1f ps, median %.1f ps, %d delay cells" \
  [lindex $spread 0] [lindex $spread end] $median $balance_count]
source $::env(PART_FLOW_SDC)
estimate_parasitics -placement

# TREE FIGURES
# Latency of every register clock pin at each corner, from the arrivals that the budgets use.
dict for {clock pins} [::clock_arrival::latencies] {
  set by_corner {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners { dict lappend by_corner $corner [expr {$seconds * 1e12}] }
  }
  dict for {corner values} $by_corner {
    set sorted [lsort -real $values]
    puts [format "cts: %s %s latency min %.1f mean %.1f max %.1f ps over %d pins" $clock $corner \
      [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end] \
      [llength $values]]
  }
}
report_clock_skew -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at the fast one and setup at the slow one together.
# The delay cells are freed for hold alone, since they cost a quarter of a buffer chain's area.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing_helper
set_dont_use $hold_cells

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
