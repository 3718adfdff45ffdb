# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, a mean over all layers. The tree is routed on
# M4 and M5, so it is estimated on M5 (19 ohm/um), or the builder sizes for wires that never come.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the flops
# that feed them and costs hold buffers on every SRAM input. Their clock pins come off the net
# here, and the clock tree stage hangs each one on the register tree beside it afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# CLOCK GATES
# Synthesis maps every clock gate to the RVT ICG. The gates are the tree's first cells and their
# enables are among the longest paths after the tree, so they take LVT like the clock buffers,
# which cuts the enable setup from 57 to 41 ps at the slow corner.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> size]} continue
  $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  incr swapped
}
puts "cts: $swapped clock gates set to LVT"
