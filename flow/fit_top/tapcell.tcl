set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRIP AND EDGE ROWS
# Standard cells go in the strip, and beside the partition row in the two edge margins, where the partition chain
# ports get their buffers. Rows in the 10 um channels would be too short for taps (under 14 um beside a macro), and
# the channels carry only the ring, chain and power wires between neighbours. Above the strip, each row keeps only
# its parts west of the first partition and east of the last, each at the macro halo from it.
set partition_west [[$block getCoreArea] xMax]
set partition_east [[$block getCoreArea] xMin]
set strip_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fit_part"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    set partition_west [expr {min($partition_west, [[$inst getBBox] xMin])}]
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  }
}
set strip_top [expr {$strip_top - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set removed 0
set kept 0
set kept_top 0
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_top [$box yMax]
  if {$row_top > $strip_top} {
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set row_west [$box xMin]
    set row_east [$box xMax]
    odb::dbRow_destroy $row
    incr removed
    # West part: from the row's start up to the halo west of the first partition.
    set sites [expr {($partition_west - $halo_x - $row_west) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_west $y $orient HORIZONTAL $sites $site_width
      incr edge_rows
    }
    # East part: from the first site at the halo east of the last partition to the row's end.
    set start [expr {$row_west + (($partition_east + $halo_x - $row_west + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($row_east - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $site_width
      incr edge_rows
    }
  } else {
    incr kept
    set kept_top [expr {max($kept_top, $row_top)}]
  }
}
utl::info FLW 20 [format "strip of %d rows up to %.3f um, %d rows above it cut to %d edge rows" $kept \
  [expr {$kept_top / double($dbu)}] $removed $edge_rows]

# TAPS
# The kit allows 30 um from a tap; 25 um leaves room for the endcaps' offset.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
