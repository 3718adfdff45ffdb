# CLOCKS
set core_period 1250
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode, scan_en and bist_mode stay free, so the ring registers see both clocks and the
# shift paths get hold repair along with the functional ones.
set ring_clock ring_clk
source constraints/fit_part/ports.sdc

# TEST MODE
# test_mode is set before the resets are released and changes only while both are asserted.
# Timed as data it would put gating checks on the clock muxes and reset bypasses that no mode
# has, since every sign-off mode holds it by case analysis.
set_false_path -from [get_ports test_mode]

# SCAN ENABLE
# scan_en is held low in func and bist and switches only in shift, where the clock runs at 10 ns,
# so its paths get eight core cycles for setup here and keep their hold check at the launch edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]

# scan_en also reaches clock gates of the ring registers. Those run on ring_clk only while scan_en
# is held, and on core_clk in shift, where the paths above time them, so the ring_clk pair is cut.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# RING PORTS IN TEST MODE
# With test_mode free the ring registers also run on core_clk, which pairs them with the ring
# ports' ring_clk budgets. No such pair exists, because in test_mode the ring ports are timed on
# core_clk (shift mode), so these two are cut here and nowhere else.
set_false_path -from [get_clocks core_clk] -to [get_ports {ring_out_valid ring_out_data[*]}]
set_false_path -from [get_ports {ring_in_valid ring_in_data[*]}] -to [get_clocks core_clk]

# SCAN PORTS
# Chains shift at 10 ns and are timed there by the shift constraints. Here the one clock runs at
# 1.25 ns, where a lockup latch that opens on the falling edge could never meet a half-period
# output budget, so the scan ports keep their clock but no external delay.
set_input_delay {*}$core -max 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 0 [get_ports {scan_out[*]}]

# The first partition's chains come straight from the top's scan_in ports, and the top keeps no
# buffer beside those pins. It missed hold there by 51 ps at the fast corner, so the partition
# adds that delay itself: the data may arrive 80 ps before the mean clock arrival.
set_input_delay {*}$core -min -80 [get_ports {scan_in[*]}]

# SRAM PATHS
# Every SRAM path needs 40 ps of func setup slack beyond the sign-off limits (requirements,
# timing). The flow builds that margin in: the SRAM clock pins get 40 ps more setup uncertainty,
# which tightens every path into an SRAM, and the SRAMs' late clock-to-output grows by 40 ps
# (a derate of 1.10 + 40 / 218 on their 218 ps arc), which tightens every path out of one.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {![llength $sram_cells]} { error "flow.sdc: no SRAM macro found" }
# A pin's own uncertainty stands in for the clock's at both checks, so the pins get the clock's 8 ps of hold
# uncertainty too: without it, run part-10 timed SRAM hold with none and read +7.0 ps where sign-off read -0.9 ps.
foreach sram $sram_cells {
  set_clock_uncertainty -setup 75 [get_pins [get_full_name $sram]/clk]
  set_clock_uncertainty -hold 8 [get_pins [get_full_name $sram]/clk]
}
set_timing_derate -late [expr {1.10 + 40.0 / 218}] -cell_delay $sram_cells
