source [file join [file dirname [info script]] common.tcl]

set share_limit [limit slvt_pct 32.0]
set level [input_value SLVT_LEVEL]
read_db [input_file SLVT_DB]
set block [ord::get_db_block]

# COUNT
# Taps, fill and decap are placed by the flow in a fixed threshold and carry no logic, so the
# share is taken over the other standard cells. Macros and hardened blocks are not standard cells.
set cells 0
set slvt 0
set physical 0
set physical_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set is_slvt [string match *_ASAP7_75t_SL [$master getName]]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
    incr physical
    incr physical_slvt $is_slvt
    continue
  }
  incr cells
  incr slvt $is_slvt
}
if {$cells == 0} { check_stop "SLVT share $level" "no standard cells in [$block getName]" }

set share [expr {100.0 * $slvt / $cells}]
set all_share [expr {100.0 * ($slvt + $physical_slvt) / ($cells + $physical)}]
check "SLVT share $level" [expr {$share <= $share_limit}] \
  [format "%.1f%% (%d of %d cells, limit %.0f%%), %.1f%% with %d taps, fill and decap" \
    $share $slvt $cells $share_limit $all_share $physical]

check_done "slvt_share $level"
