# ECO ON THE ROUTED DATABASE
# Shared by both levels. A level's own script defines the procedure eco_edits, sources this file and calls
# eco_run. The round reads the final stage's database, its constraints and its extracted parasitics, so no
# extraction runs in this session: in a trial on run part-9, extraction in the ECO's own session reordered the
# database's wires and the detailed router then took every net for new routing (1.4 million violations).
#
# A round: the extracted parasitics at every corner, the fillers taken out, incremental global routing, the
# level's edits timed against the extracted wires (a net that an edit touches is timed on its placement estimate),
# legalization of the new and resized cells only, the wires of every net whose pins changed or moved taken off,
# the detailed router, and the fillers put back. The result is written as the fill stage's database of the flow
# variant ECO_VARIANT, whose final stage then extracts, reports and streams it as for any run. A second round can
# start from that variant's final results.

source $::env(SCRIPTS_DIR)/load.tcl

proc eco_log {text} { puts "eco: $text" }

proc eco_report {tag} {
  eco_log [format "%s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $tag \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  report_check_types -max_slew -max_capacitance -violators
}

# A repair command run so that a failed tree stops only its net. On the routed database the resizer sometimes builds
# a net's tree from the incremental global routes, whose guides need not join every pin, and stops with RSZ-0074
# (on the second round of run top-9, at u_desc_steer's skid_data[4] output). That net is then held unchanged, the
# command runs again from where it stopped, and the nets so held are named and freed once the edits are done.
set ::eco_held_nets {}
proc eco_repair {args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    est::set_parasitics_src placement
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return }
    if {![regexp {RSZ-0074[^\n]* net '([^']+)'} $output -> name] || [lsearch -exact $::eco_held_nets $name] >= 0
        || [set net [$block findNet $name]] eq "NULL"} {
      error $message
    }
    eco_log "$name held unchanged after RSZ-0074 in [lindex $args 0]"
    $net setDoNotTouch 1
    lappend ::eco_held_nets $name
  }
  error "eco: [lindex $args 0] stopped 20 times on RSZ-0074"
}

proc eco_release_nets {} {
  set block [ord::get_db_block]
  foreach name $::eco_held_nets { [$block findNet $name] setDoNotTouch 0 }
  eco_log "[llength $::eco_held_nets] nets held after RSZ-0074: $::eco_held_nets"
}

# Each net's pins with their cells' masters and places; an edit that changes any of them makes the
# net's wires stale. The kit's R, L and SL cells of one name differ only in their threshold implant layers, not in
# pins or routing obstructions, so a threshold swap keeps the wires: on run top-9, 140 of the 251 resized cells
# were swaps.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} footprint
  return $footprint
}

proc eco_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [eco_footprint [[$inst getMaster] getName]] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc eco_router_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $arguments
}

proc eco_run {} {
  # ECO_SOURCE names the results folder of the run that the round repairs: the flow's own, or an earlier round's.
  set ::env(RESULTS_DIR) $::env(ECO_SOURCE)
  load_design 6_final.odb 6_final.sdc
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  eco_report before
  set out $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(ECO_VARIANT)
  file mkdir $out

  # A database with no setup, hold, slew or capacitance violation goes on unchanged. Judged against the level's
  # margins instead, run part-10 (+7.0 ps of hold against 10) went into a round of 13 hold buffers whose detailed
  # route did not converge (1,138 violations after its first pass of 16 minutes, 1,132 at 80% of the second), and
  # was stopped.
  set misses [list [expr {[sta::worst_slack_cmd max] < 0}] [expr {[sta::worst_slack_cmd min] < 0}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {[tcl::mathop::+ {*}$misses] == 0} {
    eco_log "nothing to repair: the database goes on unchanged"
    write_db $out/6_1_fill.odb
    foreach name {5_route.sdc 6_1_fill.sdc} { file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/$name }
    return
  }

  remove_fillers
  set before [eco_signatures $block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  # The routed database keeps guides that do not join every net's pins, so the resizer's trees from global routes
  # stop (RSZ-0074 on run top-9): a net that an edit touches is timed on its placement estimate instead.
  global_route -start_incremental
  est::set_parasitics_src placement
  eco_edits
  eco_release_nets

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set after [eco_signatures $block]
  set stale 0
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    incr changed
    set net [$block findNet $name]
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stale
    }
  }
  set edited 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { incr edited }
  }
  eco_log [format "%d cells held, %d cells new or resized, %d nets changed, %d of them unrouted for rerouting" \
    [llength $locked] $edited $changed $stale]
  global_route -end_incremental
  global_connect
  eco_report "after the edits, on global routes"

  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}[eco_router_arguments]
  if {![design_is_routed]} { error "eco: the design has unrouted nets" }
  set violations [detailed_route_num_drvs]
  eco_log "$violations detailed-route violations"
  if {$violations > 0} { error "eco: $violations violations left in detailed routing" }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $out/6_1_fill.odb
  foreach name {5_route.sdc 6_1_fill.sdc} { file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/$name }
}
