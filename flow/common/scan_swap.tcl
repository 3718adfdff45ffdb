set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# scan_replace is broken on ASAP7, so each DFFHQN is rebuilt as the SDFH of the same drive and
# threshold, with SE on scan_en. SI stays open until the chains are stitched after placement.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# RESET FLOPS
# No ASAP7 scan flop has an asynchronous reset, so each DFFASRHQN gets its scan path from an
# AO22 in front of D (D when scan_en is low, SI when it is high). B1 is the flop's SI.
set reset_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend reset_flops $inst
  }
}

if {[llength $reset_flops]} {
  set scan_disable [odb::dbNet_create $block scan_en_n]
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $scan_disable
}
foreach inst $reset_flops {
  set name [$inst getName]
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  set muxed [odb::dbNet_create $block ${name}_scan_d]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${name}_scan_mux]
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $scan_disable
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed
  $data_pin disconnect
  $data_pin connect $muxed
}

# CLOCK GATE TEST ENABLES
# Gates inferred in synthesis have SE on a tie cell. Moving SE to scan_en lets every gate
# pass the clock during shift.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
}

# SUMMARY
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFH|DFFL|DHL|DLL)} $master]} {
    dict incr other_flops $master
  }
}
puts "scan swap: [llength $plain_flops] flops to SDFH, [llength $reset_flops] reset flops behind a scan mux, $retied clock gates on scan_en"
dict for {master count} $other_flops {
  puts "scan swap: $count $master left without scan"
}
