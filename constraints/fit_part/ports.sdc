# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set core_budget [expr {0.5 * $core_period}]

set core_inputs [get_ports {
  desc_valid desc_data[*]
  req_ready
  resp_valid resp_tag[*] resp_data[*]
  lane_ready
  bist_mode bist_valid bist_op[*] bist_addr[*] bist_invert bist_checker
  test_mode scan_en
}]
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {
  desc_ready
  req_valid req_addr[*] req_tag[*]
  resp_ready
  lane_valid lane_data[*]
  bist_fail
}]
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS
# A segment ends in a lockup latch that opens on the falling edge, so scan_out leaves in the second
# half of the cycle and the next segment captures it on the following rising edge. The period is
# split so that a quarter stays outside for scan_out and the next partition's scan_in keeps 40%.
set_input_delay {*}$core -max [expr {0.6 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RING INTERFACE
set ring [at_mean_arrival $ring_clock]
set ring_budget [expr {0.5 * [get_property [get_clocks $ring_clock] period]}]

set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS
# Resets assert asynchronously and release through each domain's synchronizer, so their ports
# are bounded by one core period rather than budgeted, and their hold check is dropped.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock $ring_clock [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# core_clk and ring_clk meet only in the ring node's handshake. Request and acknowledge pass
# two-flop synchronizers and the held address and data stay still while a request is open, so
# each crossing is bounded to one core period and its hold check is dropped.
if {$ring_clock ne "core_clk"} {
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}
