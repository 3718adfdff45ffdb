set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_pitch 0.096   ;# every second M4 or M5 track
set pin_length 0.192

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "pins: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# SOUTH EDGE
# Groups run west to east in the order of the top's strip, with bit 0 to the west. The clocks
# and test controls go between request and response, which puts core_clk near the middle.
set south_groups [list \
  [port_names {desc_valid desc_data* desc_ready}] \
  [port_names {req_valid req_addr* req_tag* req_ready}] \
  [port_names {core_rst_n ring_rst_n ring_clk core_clk test_mode scan_en bist_mode bist_valid bist_op* bist_addr* bist_invert bist_checker bist_fail}] \
  [port_names {resp_valid resp_tag* resp_data* resp_ready}] \
  [port_names {lane_valid lane_data* lane_ready}]]

set pin_count 0
foreach group $south_groups { incr pin_count [llength $group] }
set edge_margin 2.0
set gap [expr {($die_width - 2 * $edge_margin - $pin_count * $pin_pitch) / ([llength $south_groups] - 1)}]
if {$gap < 1.0} { error "pins: $pin_count south pins do not fit on $die_width um" }

set x $edge_margin
foreach group $south_groups {
  foreach name $group {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $gap}]
}

# WEST AND EAST EDGES
# Ring and scan pins take the same heights on both edges, so ring and chains cross the
# channel to the next partition in straight lines. Every eighth M4 track leaves the router
# room to turn each pin inward.
set side_pitch 0.384
set band_start 3.0
set y $band_start
foreach name [port_names {ring_in_valid ring_in_data* scan_in*}] {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
  set y [expr {$y + $side_pitch}]
}

set y $band_start
foreach name [port_names {ring_out_valid ring_out_data* scan_out*}] {
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
  set y [expr {$y + $side_pitch}]
}
