# Shows the ECO stage's wire check failing on a bad input: the database ECO_DB with the wires of one signal net
# taken off (or, from placement, with none routed at all). The check must stop with an error.
source $::env(ECO_COMMON)
read_db $::env(ECO_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco_wires_test: wires of [$net getName] taken off"
    break
  }
}
if {![catch {eco_check_wires $block} message]} {
  puts "eco_wires_test: FAIL, the check passed a database with a net unrouted"
  exit 1
}
puts "eco_wires_test: the check failed as it should: $message"
