# Balances the strip's registers against the partitions. Sourced after the tree is built, with clocks propagated.
set block [ord::get_db_block]
set ::pad_cell BUFx2_ASAP7_75t_L
set ::pad_delay 14.0   ;# ps of one pad cell at the slow corner, first guess
set ::tolerance 8.0    ;# ps left unpadded

# PARTITION INSERTION DELAY
# The partition's timing view gives its own tree as min and max clock tree paths on core_clk. Their mean at the
# slow corner is where the partition's registers sit behind its clock pin.
proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} { error "clock balance: no core_clk pin in $lib_file" }
  set body [string range $text $start [expr {$start + 2000}]]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> low]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> high]} {
    error "clock balance: no clock tree paths on core_clk in $lib_file"
  }
  return [list $low $high]
}

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc input_pin {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
}

# Clock inputs that can take a pad, from the trunk down to the register: strip root, gate or leaf tap, clock gate,
# and the core_clk input of the clock mux, found by walking back from a register's clock pin. Registers fed from the
# trunk itself have none and are not balanced here.
proc pad_points {iterm} {
  set points {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match clk_strip* [$inst getName]]} { return [linsert $points 0 [input_pin $inst]] }
    if {[string match ICG* $master] || [regexp {^clk_(leaf|gate)} [$inst getName]]} {
      set points [linsert $points 0 [input_pin $inst]]
      set net [[input_pin $inst] getNet]
      continue
    }
    if {[string match clk_trunk* [$inst getName]]} { return {} }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }

    # A clock mux gate: the input that leads back to a strip root carries core_clk.
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set above [pad_points $input]
      if {[llength $above]} { return [concat $above [list $input] $points] }
    }
    return {}
  }
  return {}
}

# Adds count pad cells in front of a clock input.
proc add_pads {iterm count} {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set i 0} {$i < $count} {incr i} {
    incr ::pad_count
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -buffer_cell $::pad_cell -buffer_name clk_pad_$::pad_count -net_name clk_pad_net_$::pad_count -location $location
  }
}

# GROUPS
# A group is the registers under one lowest pad point, which keeps the chain of points above it.
set ::partitions {}
set ::groups {}
set chains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fit_part"} {
    lappend ::partitions $inst
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set points [pad_points $clock]
  if {![llength $points]} continue
  dict lappend ::groups [lindex $points end] $clock
  dict set chains [lindex $points end] $points
}

proc measure {} {
  set means {}
  dict for {point pins} $::groups {
    dict set means $point [mean [lmap pin $pins { arrival $pin }]]
  }
  set partition_arrivals [lmap inst $::partitions { expr {[arrival [$inst findITerm core_clk]] + $::insertion} }]
  return [list $means $partition_arrivals]
}

lassign [view_insertion $::env(PART_LIB_SLOW)] low high
set ::insertion [expr {($low + $high) / 2.0}]
set ::pad_count 0
lassign [measure] means partition_arrivals
set partition_target [mean $partition_arrivals]
utl::info FLW 50 [format "clock balance: partition insertion %.1f ps (view %.1f to %.1f), partition registers at\
  %.1f ps, strip groups %.1f to %.1f ps, %d groups" $::insertion $low $high $partition_target \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] [dict size $::groups]]

# TARGET
# The partition's registers set the target. Views written from a placed partition have no tree in them, so a
# development run on them names its own target.
set target $partition_target
if {[info exists ::env(TOP_BALANCE_TARGET_PS)] && $::env(TOP_BALANCE_TARGET_PS) ne ""} {
  set target $::env(TOP_BALANCE_TARGET_PS)
}

# PADS
# A point takes what the earliest group under it lacks, once every point above it is settled. Each round legalizes
# and measures again, since the pads of one point stand on one spot until legalization spreads them along the row. A partition tap is padded only when the partition's
# registers come before the target.
for {set round 0} {$round < 16} {incr round} {
  lassign [measure] means partition_arrivals
  set need {}
  dict for {group value} $means {
    set lack [expr {$target - $value}]
    foreach point [dict get $chains $group] {
      if {![dict exists $need $point] || $lack < [dict get $need $point]} { dict set need $point $lack }
    }
  }
  set ready {}
  dict for {group points} $chains {
    foreach point $points {
      if {[dict get $need $point] >= $::tolerance} {
        dict set ready $point [dict get $need $point]
        break
      }
    }
  }
  foreach inst $::partitions value $partition_arrivals {
    dict set ready [input_pin [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]] [expr {$target - $value}]
  }

  set added 0
  dict for {point lack} $ready {
    if {$lack < $::tolerance} continue
    add_pads $point [expr {max(1, int($lack / $::pad_delay / 2))}]
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

lassign [measure] means partition_arrivals
set values [dict values $means]
utl::info FLW 51 [format "clock balance: %d pads in %d rounds, strip groups %.1f to %.1f ps (mean %.1f),\
  partition registers %.1f to %.1f ps, target %.1f ps" $::pad_count $round [tcl::mathfunc::min {*}$values] \
  [tcl::mathfunc::max {*}$values] [mean $values] [tcl::mathfunc::min {*}$partition_arrivals] \
  [tcl::mathfunc::max {*}$partition_arrivals] $target]
