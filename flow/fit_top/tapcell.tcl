set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRIP ROWS
# Standard cells go in the strip only. Rows in the 10 um channels would be too short for taps (under 14 um beside a
# macro), and the channels carry only the ring, chain and power wires between neighbours.
set strip_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fit_part"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set strip_top [expr {$strip_top - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

set removed 0
set kept 0
set kept_top 0
foreach row [$block getRows] {
  set row_top [[$row getBBox] yMax]
  if {$row_top > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  } else {
    incr kept
    set kept_top [expr {max($kept_top, $row_top)}]
  }
}
utl::info FLW 20 [format "strip of %d rows up to %.3f um, %d rows removed" $kept \
  [expr {$kept_top / double($dbu)}] $removed]

# TAPS
# The kit allows 30 um from a tap; 25 um leaves room for the endcaps' offset.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
