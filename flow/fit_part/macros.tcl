set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set track 0.048   ;# M4 pitch, so that the SRAM pins land on tracks
# Stacked SRAMs stand apart: abutting, the pin wire of each one's lowest read-data pin had no
# room beside the obstruction of the one below, four M4 spacing violations in the first route.
set stack_gap 1.92

proc find_macro {path master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${path}(\[./\]|$)" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macros: [llength $found] instances of $master under $path" }
  return [lindex $found 0]
}

# WEST COLUMN
# Pointer and bitmap SRAMs hang from the north edge, a small gap apart, mirrored so their pins face east.
# The south band below the column stays free for the link logic.
set top $core_top
foreach path {u_ptr0 u_ptr1 u_bmp} {
  set inst [find_macro $path fakeram_256x64]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {floor(($top - $height) / $track) * $track}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  set top [expr {$y - $stack_gap}]
}

# EAST COLUMN
# Coordinate SRAMs and the stack, unmirrored, so their pins face west.
set top $core_top
foreach {path master} {u_crd0 fakeram_256x64 u_crd1 fakeram_256x64 u_stack fakeram7_128x64} {
  set inst [find_macro $path $master]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {floor(($top - $height) / $track) * $track}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0 -exact
  set top [expr {$y - $stack_gap}]
}
