if {$argc < 3} {
  puts "usage: tclsh scan_chains.tcl TOP OUTPUT NETLIST..."
  exit 2
}
lassign $argv top_module output_file
set netlist_files [lrange $argv 2 end]

proc clean_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  return [string map {" " ""} $text]
}

# Bits of one connection, MSB first: a net, a bus, a slice or a concatenation.
proc expand_bits {module text} {
  global bus_ranges
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expand_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\S.*?)\s*\[(\d+):(\d+)\]$} $text -> base high low]} {
    set base [clean_name $base]
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set i $high} {$i != $low + $step} {incr i $step} { lappend bits "$base\[$i\]" }
    return $bits
  }
  set name [clean_name $text]
  if {[dict exists $bus_ranges $module $name]} {
    return [expand_bits $module "$name\[[join [dict get $bus_ranges $module $name] :]\]"]
  }
  return [list $name]
}

# PARSE
set bus_ranges {}
set modules {}
foreach file $netlist_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\S+)} $chunk -> name]} continue
    set body [string range $chunk [expr {[string first ";" $chunk] + 1}] end]
    dict set modules $name {}
    set instances {}
    set assigns {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(.+)$} $statement -> kind high low names]} {
        foreach item [split $names ,] { dict set bus_ranges $name [clean_name $item] [list $high $low] }
      } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        foreach target [expand_bits $name $left] source [expand_bits $name $right] {
          lappend assigns $source $target
        }
      } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
        if {$cell in {input output inout wire module}} continue
        set pins {}
        foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)} $connections] {
          if {[string trim $expression] eq ""} continue
          dict set pins $pin [expand_bits $name $expression]
        }
        lappend instances [list $cell [clean_name $instance] $pins]
      }
    }
    dict set modules $name [dict create instances $instances assigns $assigns]
  }
}
if {![dict exists $modules $top_module]} {
  puts "scan chains: module $top_module not found in $netlist_files"
  exit 1
}

set load_cache {}

# Loads of every net, as {instance index, pin, bit} or {assign, target}.
proc build_loads {module} {
  global modules load_cache
  if {[dict exists $load_cache $module]} { return [dict get $load_cache $module] }
  set loads {}
  set index 0
  foreach instance [dict get $modules $module instances] {
    dict for {pin bits} [lindex $instance 2] {
      set count [llength $bits]
      set position 0
      foreach bit $bits {
        dict lappend loads $bit [list $index $pin [expr {$count - 1 - $position}]]
        incr position
      }
    }
    incr index
  }
  foreach {source target} [dict get $modules $module assigns] {
    dict lappend loads $source [list assign $target]
  }
  dict set load_cache $module $loads
  return $loads
}

proc pin_net {instance pin} {
  set pins [lindex $instance 2]
  if {![dict exists $pins $pin]} { return "" }
  return [lindex [dict get $pins $pin] 0]
}

proc is_flop {cell} { return [regexp {^(SDF|DFF)} $cell] }

# Flops of the reset synchronizers, which test_mode bypasses while they shift.
proc is_reset_flop {name} { return [regexp {_reset\.stage[12]\y} $name] }

proc reset_flop_count {module} {
  global modules
  set count 0
  foreach instance [dict get $modules $module instances] {
    set cell [lindex $instance 0]
    if {[is_flop $cell] && [is_reset_flop [lindex $instance 1]]} {
      incr count
    } elseif {[dict exists $modules $cell]} {
      incr count [reset_flop_count $cell]
    }
  }
  return $count
}

# Flops in a module, hardened blocks included.
proc flop_count {module} {
  global modules
  set count 0
  foreach instance [dict get $modules $module instances] {
    set cell [lindex $instance 0]
    if {[is_flop $cell]} {
      incr count
    } elseif {[dict exists $modules $cell]} {
      incr count [flop_count $cell]
    }
  }
  return $count
}

# Flops whose D a scan mux drives, through the buffers and inverters that repair may add.
proc mux_flops {instances loads net parity} {
  set result {}
  set pending [list [list $net $parity]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current current_parity
    set pending [lrange $pending 1 end]
    if {![dict exists $loads $current]} continue
    foreach load [dict get $loads $current] {
      if {[lindex $load 0] eq "assign"} {
        lappend pending [list [lindex $load 1] $current_parity]
        continue
      }
      set instance [lindex $instances [lindex $load 0]]
      set cell [lindex $instance 0]
      set pin [lindex $load 1]
      if {$pin eq "D" && [is_flop $cell]} {
        lappend result $instance $current_parity
      } elseif {[regexp {^(BUF|HB|INV)} $cell] && $pin eq "A"} {
        lappend pending [list [pin_net $instance Y] [expr {[string match INV* $cell] ? !$current_parity : $current_parity}]]
      }
    }
  }
  return $result
}

# Follows one chain of a module and returns {flops inverts reset_flops}.
proc follow_chain {module chain} {
  global modules segments
  set instances [dict get $modules $module instances]
  set loads [build_loads $module]
  set net "scan_in\[$chain\]"
  set goal "scan_out\[$chain\]"
  set flops 0
  set inverts 0
  set reset_flops 0
  set visited {}
  while {1} {
    # Search through buffers, inverters and latches for the next chain element.
    set pending [list [list $net $inverts]]
    set found {}
    while {[llength $pending]} {
      lassign [lindex $pending 0] current parity
      set pending [lrange $pending 1 end]
      if {[dict exists $visited $current]} continue
      dict set visited $current 1
      if {$current eq $goal} {
        lappend found [list end $parity]
        continue
      }
      if {![dict exists $loads $current]} continue
      foreach load [dict get $loads $current] {
        if {[lindex $load 0] eq "assign"} {
          lappend pending [list [lindex $load 1] $parity]
          continue
        }
        lassign $load index pin bit
        set instance [lindex $instances $index]
        set cell [lindex $instance 0]
        set name [lindex $instance 1]
        if {[regexp {^SDF} $cell] && $pin eq "SI"} {
          lappend found [list flop [pin_net $instance QN] [expr {!$parity}] $name]
        } elseif {[string match *_scan_mux $name] && $pin in {B1 B2}} {
          foreach {flop flop_parity} [mux_flops $instances $loads [pin_net $instance Y] $parity] {
            lappend found [list flop [pin_net $flop QN] [expr {!$flop_parity}] [lindex $flop 1]]
          }
        } elseif {[dict exists $modules $cell] && $pin eq "scan_in"} {
          lassign [dict get $segments $cell $bit] length segment_inverts segment_resets
          set out_bits [dict get [lindex $instance 2] scan_out]
          set out_net [lindex $out_bits [expr {[llength $out_bits] - 1 - $bit}]]
          lappend found [list block $out_net [expr {$parity ^ $segment_inverts}] $length $segment_resets]
        } elseif {[regexp {^(BUF|HB|INV|DLL|DHL)} $cell] && $pin in {A D}} {
          set output [expr {[regexp {^(DLL|DHL)} $cell] ? "Q" : "Y"}]
          set next_parity [expr {[string match INV* $cell] ? !$parity : $parity}]
          lappend pending [list [pin_net $instance $output] $next_parity]
        }
      }
    }
    if {[llength $found] != 1} {
      puts "scan chains: $module chain $chain has [llength $found] successors after $flops flops at net $net"
      exit 1
    }
    set step [lindex $found 0]
    switch [lindex $step 0] {
      end { return [list $flops [lindex $step 1] $reset_flops] }
      flop {
        incr flops
        incr reset_flops [is_reset_flop [lindex $step 3]]
        set net [lindex $step 1]
        set inverts [lindex $step 2]
      }
      block {
        incr flops [lindex $step 3]
        incr reset_flops [lindex $step 4]
        set net [lindex $step 1]
        set inverts [lindex $step 2]
      }
    }
    if {$net eq ""} {
      puts "scan chains: $module chain $chain ends in an open output after $flops flops"
      exit 1
    }
  }
}

proc chain_count {module} {
  global bus_ranges
  if {![dict exists $bus_ranges $module scan_in]} { return 0 }
  lassign [dict get $bus_ranges $module scan_in] high low
  return [expr {abs($high - $low) + 1}]
}

# HARDENED BLOCKS FIRST
set segments {}
foreach instance [dict get $modules $top_module instances] {
  set cell [lindex $instance 0]
  if {![dict exists $modules $cell] || [dict exists $segments $cell]} continue
  for {set chain 0} {$chain < [chain_count $cell]} {incr chain} {
    dict set segments $cell $chain [follow_chain $cell $chain]
  }
}

# CHAINS OF THE LEVEL
# Each line of the output holds a chain's index, its flop count and 1 where it inverts.
set chains [chain_count $top_module]
if {$chains == 0} {
  puts "scan chains: $top_module has no scan_in bus"
  exit 1
}
set channel [open $output_file w]
set total 0
set lengths {}
set reset_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [follow_chain $top_module $chain] length inverts resets
  puts $channel "$chain $length $inverts"
  incr total $length
  incr reset_total $resets
  lappend lengths $length
}
close $channel

set flops [flop_count $top_module]
puts "scan chains: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $total of $flops flops on chains"
if {$total != $flops} {
  puts "scan chains: [expr {$flops - $total}] flops are on no chain"
  exit 1
}

# The shift only tests the reset bypass if the synchronizer flops are on the chains.
set reset_flops [reset_flop_count $top_module]
puts "scan chains: $reset_total of $reset_flops reset synchronizer flops on chains"
if {$reset_flops == 0 || $reset_total != $reset_flops} {
  puts "scan chains: the reset synchronizers are not all on the chains"
  exit 1
}
