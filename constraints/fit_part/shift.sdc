# CLOCKS
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode] ;# ring registers on core_clk, reset pins passed straight through

# The ring ports are timed on core_clk here, since the ring registers run on it.
set ring_clock core_clk
source constraints/fit_part/ports.sdc
