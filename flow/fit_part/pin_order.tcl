# Pin order of the built partition: one line a port, each edge in order along it (south and north
# west to east, west and east south to north), with the layer and the pin centre in um.
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
      set edge south
      dict for {side distance} $distances {
        if {$distance < [dict get $distances $edge]} { set edge $side }
      }
      set along [expr {$edge in {south north} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set file [open $::env(PIN_ORDER_OUT) w]
puts $file "# edge index port layer x_um y_um"
foreach edge {south west east north} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side along name layer x y
    puts $file [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }
}
close $file
