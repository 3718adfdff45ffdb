# TOP ECO ROUND WITH ITS DETAILED ROUTE STARTED AGAIN IN A NEW SESSION
# The common round (flow/common/eco.tcl) with one change: when the detailed router stops with DRT-1231 (a pin
# without an access point), the named net loses its wires as there, but the route starts again in a new OpenROAD
# session, which routes, fills and writes the round's fill database, and this session then ends.
#
# Started again in the same session, the router lost its way on run top-13's third round: the first route stopped
# with DRT-1231 on u_resp_fanout.entry_data[1368]'s RESETN after two passes (33,869 and 942 violations); the
# second went 34,781, 1,864, 1,285 and 916, and then spent 61 passes of under a second each at 916 violations,
# since no routing window found a violation of its own, and the round stopped. The third round alone uses this
# file (flow/fit_top/top.mk); the first two have not met DRT-1231 on this top.
#
# Sourced as ECO_COMMON, this file defines the round. Run as a session of its own (ECO_REROUTE_DB set), it loads
# that database and routes it.
set ::eco_route_script [file normalize [info script]]
source [file join [file dirname $::eco_route_script] .. common eco.tcl]

# The net of a DRT-1231 pin, which loses its wires; an error for any other failure, or for a net already rerouted.
proc eco_access_net {block output message rerouted} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} { error $message }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"
      || [set net [$iterm getNet]] eq "NULL" || [lsearch -exact $rerouted [$net getName]] >= 0} {
    error $message
  }
  if {[set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
  eco_log "[$net getName] unrouted after DRT-1231 on $pin, detailed route started again in a new session"
  return [$net getName]
}

# The round's output folder, as eco_run names it.
proc eco_output {} {
  return $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$::env(ECO_VARIANT)
}

# Writes the database as it stands and routes it in a new session, which writes the round's fill database. A
# session that fails leaves its log beside the database and fails this one.
proc eco_route_in_new_session {block rerouted} {
  set attempt [llength $rerouted]
  if {$attempt > 20} { error "eco: detailed_route stopped 20 times on DRT-1231" }
  set database [eco_output]/6_eco_reroute_$attempt.odb
  write_db $database
  file copy -force $::env(ECO_SOURCE)/6_final.sdc [file rootname $database].sdc
  set log $::env(LOG_DIR)/6_$::env(ECO_VARIANT)_reroute_$attempt.log
  eco_log "new session $attempt: [file tail $log]"
  set command [list openroad -exit -no_splash -threads $::env(NUM_CORES) $::eco_route_script]
  if {[catch {exec env ECO_REROUTE_DB=$database ECO_REROUTED=$rerouted {*}$command > $log 2>@1}]} {
    error "eco: the routing session $attempt failed, see $log"
  }
  foreach line [split [exec grep {^eco:} $log] "\n"] { puts $line }
  file delete $database [file rootname $database].sdc
}

# In the round's session: the common loop's first route, and on DRT-1231 a new session. In a routing session:
# the same, so that a further DRT-1231 opens one more session.
proc eco_detailed_route {block} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}[eco_router_arguments]} message]
  set output [utl::teeStringEnd]
  if {!$failed} { return }
  set rerouted {}
  if {[info exists ::env(ECO_REROUTED)]} { set rerouted $::env(ECO_REROUTED) }
  lappend rerouted [eco_access_net $block $output $message $rerouted]
  eco_route_in_new_session $block $rerouted
  eco_log "the routing session wrote the round's database; this session ends"
  exit 0
}

# The tail of eco_run after the edits, for a routing session.
proc eco_finish_route {block} {
  eco_detailed_route $block
  if {![design_is_routed]} { error "eco: the design has unrouted nets" }
  set violations [detailed_route_num_drvs]
  eco_log "$violations detailed-route violations"
  if {$violations > 0} { error "eco: $violations violations left in detailed routing" }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  eco_check_wires $block
  write_db [eco_output]/6_1_fill.odb
  foreach name {5_route.sdc 6_1_fill.sdc} { file copy -force $::env(ECO_SOURCE)/6_final.sdc [eco_output]/$name }
}

if {[info exists ::env(ECO_REROUTE_DB)]} {
  set ::env(RESULTS_DIR) [file dirname $::env(ECO_REROUTE_DB)]
  load_design [file tail $::env(ECO_REROUTE_DB)] [file tail [file rootname $::env(ECO_REROUTE_DB)].sdc]
  eco_finish_route [ord::get_db_block]
}
