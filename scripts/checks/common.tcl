# RESULTS
# Every item prints one PASS or FAIL line with its figure. A script ends in check_done, whose
# summary line the make targets look for, so a script that stops early never counts as a pass.
set check_items 0
set check_failures 0

proc check {item pass figure} {
  incr ::check_items
  if {$pass} {
    puts "PASS $item: $figure"
  } else {
    puts "FAIL $item: $figure"
    incr ::check_failures
  }
}

proc check_stop {item reason} {
  puts "FAIL $item: $reason"
  puts "[file rootname [file tail [info script]]]: stopped, could not run"
  exit 2
}

proc check_done {name} {
  if {$::check_items == 0} { check_stop $name "no item was checked" }
  puts "$name: $::check_items items, $::check_failures failed"
  exit [expr {$::check_failures > 0}]
}

# INPUTS
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { check_stop input "$variable is not set" }
  set path $::env($variable)
  if {![file isfile $path]} { check_stop input "$variable: no file $path" }
  return $path
}

proc input_value {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { check_stop input "$variable is not set" }
  return $::env($variable)
}

# A limit is the specification's unless CHECK_LIMITS names it with another value. checks-fail uses
# this to run a script against a limit that the design cannot meet.
proc limit {name value} {
  if {[info exists ::env(CHECK_LIMITS)] && [dict exists $::env(CHECK_LIMITS) $name]} {
    set value [dict get $::env(CHECK_LIMITS) $name]
    puts "note: limit $name set to $value on the command line"
  }
  return $value
}

proc read_libraries {variable} {
  foreach lib [input_value $variable] {
    if {![file isfile $lib]} { check_stop input "no Liberty file $lib" }
    read_liberty $lib
  }
}

# A run that its variable marks as a trial has no extracted parasitics. Its items are labelled
# TRIAL and fail, so its figures are never taken for a result.
proc trial_run {variable} {
  return [expr {[info exists ::env($variable)] && $::env($variable) eq "1"}]
}

# A net whose name differs between netlist and SPEF is left without parasitics. A driver with no
# load (an unused input port, a dummy load of the clock tree) has nothing to extract and is left out.
proc check_annotation {item} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $report -> count listed partial]} {
    check_stop $item "report_parasitic_annotation gave no count"
  }
  # Every listed driver is looked at, since flat timing lists each partition copy's dummy loads.
  set unloaded 0
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set net NULL
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [$pin net]
    } elseif {[set port [get_ports -quiet $name]] ne ""} {
      set term [[sta::get_port_pin_error driver $port] term]
      if {$term ne "NULL"} { set net [$term net] }
    }
    # The tree's dummy loads (clkload*) drive no net at all.
    if {$net eq "NULL" || ([get_pins -quiet -of_objects $net -filter "direction==input"] eq "" &&
        "output" ni [lmap port [$net ports] { get_property $port direction }])} {
      incr unloaded
    }
  }
  set missing [expr {$count - $unloaded}]
  check $item [expr {$missing == 0 && $partial == 0}] \
    "$missing drivers without parasitics, $partial partly without, $unloaded without a load left out"
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# The first few names of a list, for a figure.
# The die edge that a pin box touches.
proc pin_side {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return north
}

proc examples {names} {
  if {![llength $names]} { return "" }
  return ": [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " ..." : ""}]"
}

# SCAN CHAINS
# A chain is followed from a net through scan flops (SI of an SDFH, or the scan pin of a reset
# flop's scan mux), lockup latches and the buffers that repair put on scan nets. Functional loads
# on the same nets are ignored. The result is the kind of step (flop, latch, port, block or end),
# the next net, and the flop, latch, port name or block terminal that was reached.
proc scan_successor {block net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list port "" [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { return [list block "" $iterm] }
        continue
      }
      set cell [$master getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet] $inst]
      }
      if {[string match *_scan_mux [$inst getName]] && [scan_mux_input $block $inst $pin]} {
        set flop [$block findInst [string range [$inst getName] 0 end-9]]
        return [list flop [[$flop findITerm QN] getNet] $flop]
      }
      if {[string match DLL* $cell] && $pin eq "D"} {
        return [list latch [[$inst findITerm Q] getNet] $inst]
      }
      if {[regexp {^(BUF|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return [list end "" ""]
}

# The scan swap wires B1 of the AO22 to the chain and B2 to scan_en, but repair may swap the
# pins of a pair. The chain's pin is the one whose partner is on the scan_en tree.
proc scan_mux_input {block inst pin} {
  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
  if {![dict exists $partners $pin]} { return 0 }
  set net [[$inst findITerm [dict get $partners $pin]] getNet]
  return [expr {$net ne "NULL" && [dict exists [scan_enable_nets $block] $net]}]
}

proc scan_enable_nets {block} {
  if {[info exists ::scan_enable($block)]} { return $::scan_enable($block) }
  set found {}
  set port [$block findBTerm scan_en]
  set pending [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [list [$port getNet]]}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  set ::scan_enable($block) $found
  return $found
}

# Follows one segment from a scan input port to the port or block pin where it leaves. Returns
# the flop count, the kind of end, the end's name or terminal, and the last flop.
proc scan_segment {block net} {
  set flops 0
  set last ""
  set limit [llength [$block getInsts]]
  while {$net ne "NULL" && $flops <= $limit} {
    lassign [scan_successor $block $net] kind net reached
    switch $kind {
      flop { incr flops; set last $reached }
      latch {}
      default { return [list $flops $kind $reached $last] }
    }
  }
  return [list $flops end "" $last]
}

# The first stage of a sync_2ff keeps its name through synthesis (stage1 in the flop's name).
proc synchronizer_first_stage {inst} {
  return [expr {$inst ne "" && [regexp {(^|[./])stage1([^0-9A-Za-z_]|$)} [$inst getName]]}]
}

proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# Follows a chain of the top from its scan_in net. At a partition's scan_in[j] the chain takes
# segment j from the dict of index to {flops kind end last} and goes on from the pin where that
# segment leaves. Returns the flop count, the top's own flops among them, the end, the last flop
# and the partitions passed.
proc scan_top_chain {top net segments bound} {
  set flops 0
  set own 0
  set end ""
  set last ""
  set passed {}
  while {$net ne "NULL" && $net ne "" && $flops <= $bound} {
    lassign [scan_successor $top $net] kind net reached
    if {$kind eq "flop"} {
      incr flops
      incr own
      set last $reached
    } elseif {$kind eq "block"} {
      set inst [$reached getInst]
      set pin [[$reached getMTerm] getName]
      lappend passed [$inst getName]
      if {![regexp {\[(\d+)\]} $pin -> segment] || ![dict exists $segments $segment]} {
        set end "[$inst getName]/$pin"
        break
      }
      lassign [dict get $segments $segment] segment_flops segment_kind segment_end segment_last
      incr flops $segment_flops
      if {$segment_last ne ""} { set last $segment_last }
      if {$segment_kind ne "port"} {
        set end "[$inst getName]/$pin"
        break
      }
      set output [$inst findITerm $segment_end]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    } elseif {$kind ne "latch"} {
      set end $reached
      break
    }
  }
  return [list $flops $own $end $last $passed]
}

# Chains as a dict of index to {flops end last}: the flop count, the port or pin where the chain
# left, and its last flop. Chain k must leave at scan_out[k].
proc check_chains {label chains limit balance} {
  if {![dict size $chains]} {
    check "$label count" 0 "no scan_in port"
    return
  }
  set lengths {}
  set misrouted {}
  set synchronizer_ends {}
  dict for {index chain} $chains {
    lassign $chain flops end last
    lappend lengths $flops
    if {$end ne "scan_out\[$index\]"} { lappend misrouted "$index->[expr {$end eq "" ? "nothing" : $end}]" }
    if {[synchronizer_first_stage $last]} { lappend synchronizer_ends "$index:[$last getName]" }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check "$label count" 1 "[dict size $chains] chains, [tcl::mathop::+ {*}$lengths] flops"
  check "$label length" [expr {$longest > 0 && $longest <= $limit}] "longest $longest flops (limit $limit)"
  check "$label balance" [expr {$shortest >= (1.0 - $balance) * $longest}] \
    [format "shortest %d flops, %.1f%% below the longest (limit %.0f%%)" $shortest \
      [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0.0}] [expr {100.0 * $balance}]]
  check "$label ends" [expr {![llength $misrouted]}] "[llength $misrouted] leave elsewhere than their scan_out[examples $misrouted]"
  check "$label synchronizer ends" [expr {![llength $synchronizer_ends]}] \
    "[llength $synchronizer_ends] end on a synchronizer's first stage[examples $synchronizer_ends]"
}

# SRAM PATHS
# Worst setup slack into each memory's input pins and out of its read data, in the session's time
# unit, with the far end of that path, as a list of {instance input from output to}. A side
# without a timed path gives "none".
proc sram_slacks {{corner ""}} {
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set found {}
  foreach cell [get_cells -hierarchical -filter "is_memory"] {
    set name [get_full_name $cell]
    set entry [list $name]
    foreach {direction pins end} [list -to [get_pins $name/*_in*] startpoint -through [get_pins $name/rd_out*] endpoint] {
      # Each search frees the paths of the one before, so the path is read before the next search.
      set paths [find_timing_paths $direction $pins -path_delay max {*}$scope]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        lappend entry [get_property $path slack] [get_full_name [get_property $path $end]]
      } else {
        lappend entry none ""
      }
    }
    lappend found $entry
  }
  return $found
}

# Each macro's worst input and output slack against the margin, one item a side. A trial passes
# nothing. Returns the entries of sram_slacks.
proc check_sram_slacks {label margin summary trial} {
  set entries [sram_slacks]
  foreach entry $entries {
    lassign $entry name input input_end output output_end
    foreach side {input output} far {from to} {
      set slack [set $side]
      set figure [expr {$slack eq "none" ? "no timed path" :
        [format "worst %.1f ps %s %s (at least %.0f ps)" $slack $far [set ${side}_end] $margin]}]
      puts $summary "$label $side $name $figure"
      check "$label $side $name" [expr {!$trial && $slack ne "none" && $slack >= $margin}] $figure
    }
  }
  return $entries
}
