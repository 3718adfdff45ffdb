# BROADCAST TREES REBUILT IN AN ECO ROUND
# Sourced by flow/fit_top/eco.tcl: a round with ECO_BROADCAST_MARGIN set calls bc_collapse_critical ahead of the
# incremental global route and bc_build_collapsed in its edits.
#
# The descriptor and response broadcasts (u_desc_steer and u_resp_fanout to the eight partitions' desc_data and
# resp_data pins) run the length of the strip. Placement and the resizer built each as a chain of small buffers
# (BUFx2 to BUFx6f) 10 to 80 um apart, with two or three buffers for each partition pitch of 115 um: on run top-11
# after its second ECO round, resp_data[21] took 17 buffers and 828 ps over the 640 um from u_resp_fanout to
# u_part7, and all 183 setup misses ended at u_part7's or u_part6's inputs. Further rounds of repair_timing only
# resize and add to such chains.
#
# A tree is rebuilt from its root, the first cell back from a partition input that is not a buffer, in two phases.
# First (bc_collapse, ahead of the incremental global route) every buffer below the root is removed, so that the
# root drives all the tree's leaves. Then (bc_build) a chain is built on each side of the root, east and west, with
# one buffer below each group of leaves (leaves within `near` um of each other in x share one) and repeaters at most
# `span` um apart on the way there. Each buffer drives its own leaves and the rest of the chain. Leaves within
# `near` um of the root stay on it. The buffers go at the leaves' x, on the strip's top row (`trunk_y`, below the
# partitions' pins); legalization then moves them to free sites. A do-not-touch buffer (the partition chain port
# buffers) ends a tree as a leaf would, and a tree that reaches a port is left as it is.
#
# On the second round's extracted wires, with the rebuilt nets on their placement estimates, the 350 trees so chosen
# (under 60 ps, 200 um, three buffers) took 2,772 BUFx12f for 7,092 buffers, and the top's worst setup went from
# -52.6 ps to +21.1 ps; u_part7's resp_data[21] went to +289.5 ps. Routed links read about 1.5 times their
# estimates (record 021).
proc bc_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc bc_output {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

proc bc_input {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
  return NULL
}

# The driver of a pin's net, back through buffers.
proc bc_root {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![bc_is_buffer $inst] || [$inst isDoNotTouch]} { return $driver }
    set net [[bc_input $inst] getNet]
  }
}

# The buffers, their output nets and the leaf pins below a root pin; nothing for a tree that reaches a port.
proc bc_tree {root} {
  set buffers {}
  set nets {}
  set leaves {}
  set todo [list [$root getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[llength [$net getBTerms]] || [$net isDoNotTouch]} { return {} }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[bc_is_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        set out [[bc_output $inst] getNet]
        lappend nets $out
        lappend todo $out
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $buffers $nets $leaves]
}

proc bc_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]] }
  if {[llength $pin] != 1} { error "broadcast: no single pin $name" }
  return $pin
}

proc bc_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] - x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Phase one, ahead of the incremental global route: every buffer below the root is removed, so that the root drives
# all the tree's leaves. Returns the number removed and the leaves as instance and pin names. Nets destroyed while
# the incremental global route is open stay in its list of nets to route: a first start of the third round on
# top-11, which removed them after global_route -start_incremental, spent 65 minutes in the router's maze phase and
# stopped with a segmentation fault in GlobalRouter::updateDirtyRoutes.
proc bc_collapse {root} {
  set tree [bc_tree $root]
  if {[llength $tree] == 0} { return {0 {}} }
  lassign $tree buffers nets leaves
  if {[llength $buffers] == 0} { return {0 {}} }
  set root_net [$root getNet]
  set names {}
  foreach leaf $leaves {
    $leaf disconnect
    $leaf connect $root_net
    lappend names [list [[$leaf getInst] getName] [[$leaf getMTerm] getName]]
  }
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
  return [list [llength $buffers] $names]
}

# Phase two, inside the incremental global route: a chain on each side of the root. Returns the buffers inserted.
proc bc_build {root leaf_names cell near span trunk_y} {
  set block [ord::get_db_block]
  lassign [bc_xy $root] rx ry
  set east {}
  set west {}
  foreach name $leaf_names {
    lassign $name inst_name mterm
    set leaf [[$block findInst $inst_name] findITerm $mterm]
    lassign [bc_xy $leaf] x y
    if {abs($x - $rx) <= $near && abs($y - $ry) <= $near} continue
    if {$x >= $rx} { lappend east [list $x $y $leaf] } else { lappend west [list $x $y $leaf] }
  }
  set east [lsort -real -index 0 $east]
  set west [lsort -real -decreasing -index 0 $west]
  set inserted 0
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  # A partition output (the ring's return) drives its first buffer at the pin: on run top-12, u_part7's ring_out_data
  # drove 33 fF of wire to a repeater 120 um away, at 273 ps of slew and 559 ps from its ring_clk pin in the view (456
  # ps into 2 fF), and the return missed its 1.25 ns bound by 19.5 ps.
  if {[bc_is_partition $root]} {
    set pins {}
    foreach name $leaf_names {
      lassign $name inst_name mterm
      lappend pins [bc_sta_pin [[$block findInst $inst_name] findITerm $mterm]]
    }
    insert_buffer -load_pins $pins -buffer_cell $lib_cell -location [list $rx $ry] -buffer_name eco_bcast \
      -net_name eco_bcast_net
    incr inserted
  }
  foreach side [list $east $west] {
    set groups {}
    foreach leaf $side {
      if {[llength $groups] && abs([lindex $leaf 0] - [lindex $groups end 0 0]) <= $near} {
        lset groups end [concat [lindex $groups end] [list $leaf]]
      } else {
        lappend groups [list $leaf]
      }
    }
    set px $rx
    set py $ry
    for {set k 0} {$k < [llength $groups]} {incr k} {
      # This stage and every later one hang below the buffer inserted here.
      set pins {}
      foreach group [lrange $groups $k end] {
        foreach leaf $group { lappend pins [bc_sta_pin [lindex $leaf 2]] }
      }
      set xs 0.0
      set ys 0.0
      foreach leaf [lindex $groups $k] {
        set xs [expr {$xs + [lindex $leaf 0]}]
        set ys [expr {$ys + [lindex $leaf 1]}]
      }
      set n [llength [lindex $groups $k]]
      set x [expr {$xs / $n}]
      set y [expr {min($ys / $n, $trunk_y)}]
      set steps [expr {int(ceil(hypot($x - $px, $y - $py) / $span))}]
      for {set step 1} {$step < $steps} {incr step} {
        set f [expr {double($step) / $steps}]
        insert_buffer -load_pins $pins -buffer_cell $lib_cell -location [list [expr {$px + $f * ($x - $px)}] \
          [expr {$py + $f * ($y - $py)}]] -buffer_name eco_bcast -net_name eco_bcast_net
        incr inserted
      }
      insert_buffer -load_pins $pins -buffer_cell $lib_cell -location [list $x $y] -buffer_name eco_bcast \
        -net_name eco_bcast_net
      incr inserted
      set px $x
      set py $y
    }
  }
  return $inserted
}

# Phase one for every tree on a path under `margin` ps of setup slack whose leaves and root lie `reach` um apart or
# more and that holds `buffers` buffers or more: the broadcasts, and single long links such as the ring's return
# from u_part7's ring_out_data across the strip. The trees are kept in ::bc_trees for phase two.
set ::bc_trees {}
proc bc_tree_span {root leaves} {
  lassign [bc_xy $root] x0 y0
  set x1 $x0
  set y1 $y0
  foreach leaf $leaves {
    lassign [bc_xy $leaf] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# The broadcasts and the ring's return meet a partition: a tree is rebuilt only where its root or one of its leaves is a
# partition pin. On run top-12 the third round also rebuilt trees inside the strip's logic under the margin, among them
# the entry enable of u_resp_fanout (27 flops and gates spread over the unit), whose new chain put nine buffers in
# series on its path: routed setup went from an estimated +25.1 ps to -57.6 ps on u_resp_fanout's entry_tag flops.
proc bc_is_partition {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "fit_part"}]
}

proc bc_meets_partition {root leaves} {
  if {[bc_is_partition $root]} { return 1 }
  foreach leaf $leaves { if {[bc_is_partition $leaf]} { return 1 } }
  return 0
}

proc bc_collapse_critical {margin reach buffers} {
  set roots {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    # Pins run from the endpoint back to the start; the data path ends at the launching register's clock pin.
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set root [bc_root $iterm]
      if {$root eq "NULL"} continue
      set key [list [[$root getInst] getName] [[$root getMTerm] getName]]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      set tree [bc_tree $root]
      if {[llength $tree] == 0} continue
      lassign $tree tree_buffers - leaves
      if {[llength $tree_buffers] < $buffers || [bc_tree_span $root $leaves] < $reach} continue
      if {![bc_meets_partition $root $leaves]} continue
      lappend roots $key
    }
  }
  set block [ord::get_db_block]
  set removed 0
  set ::bc_trees {}
  foreach key $roots {
    lassign $key inst_name mterm
    lassign [bc_collapse [[$block findInst $inst_name] findITerm $mterm]] out leaves
    if {$out == 0} continue
    incr removed $out
    lappend ::bc_trees [list $inst_name $mterm $leaves]
  }
  puts "eco: broadcast trees collapsed: [llength $::bc_trees] (under $margin ps, $reach um or more, $buffers buffers or\
    more), $removed buffers removed"
  if {[llength $::bc_trees] == 0 && [sta::worst_slack_cmd max] < 0} {
    error "broadcast: setup is missed and no tree was rebuilt"
  }
}

# Phase two for the trees of phase one. The strip's top row lies 2.5 um below the partitions.
proc bc_build_collapsed {cell near span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set part_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fit_part"} { lappend part_y [[$inst getBBox] yMin] }
  }
  if {[llength $part_y] != 8} { error "broadcast: [llength $part_y] partitions found, 8 expected" }
  set trunk_y [expr {[tcl::mathfunc::min {*}$part_y] / double($dbu) - 2.5}]
  set inserted 0
  foreach tree $::bc_trees {
    lassign $tree inst_name mterm leaves
    incr inserted [bc_build [[$block findInst $inst_name] findITerm $mterm] $leaves $cell $near $span $trunk_y]
  }
  puts "eco: broadcast trees rebuilt: [llength $::bc_trees], $inserted buffers inserted ($cell, trunk at y =\
    $trunk_y um)"
}
