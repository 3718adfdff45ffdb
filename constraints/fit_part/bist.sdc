# CLOCKS
set core_period 1250
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 0 [get_ports test_mode] ;# ring registers on ring_clk, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]   ;# scan flops capture functional data, clock gates follow their enables
set_case_analysis 1 [get_ports bist_mode] ;# SRAM collars take the BIST command

set ring_clock ring_clk
source constraints/fit_part/ports.sdc

# SCAN PORTS
# Chains carry data only in shift, and scan_en is held low here. The shift constraints time them.
# Some segments begin at a ring-domain flop, and a crossing must keep a bound, so scan_in is
# bounded by the shift period rather than cut.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
