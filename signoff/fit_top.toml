include = ["signoff/fit_top.limits.toml", "flow/fit_top/power_sources.toml"]
design = "design.json"
# The top holds eight partitions and 48 SRAMs, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/fit_top/results/asap7/fit_top/base/1_2_yosys.v"
odb = "build/fit_top/results/asap7/fit_top/eco/6_final.odb"
gds = "build/fit_top/results/asap7/fit_top/eco/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fit_part"
lef = "build/fit_part/views/fit_part.lef"
gds = "build/fit_part/results/asap7/fit_part/eco/6_final.gds"
lib = { slow = "build/fit_part/views/fit_part_slow.lib", fast = "build/fit_part/views/fit_part_fast.lib", typical = "build/fit_part/views/fit_part_typical.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fit_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fit_top/bist.sdc"]

# PORT BUDGETS
# Clocks, resets and static test controls carry no budget of their own; the locked entries
# above bind every data port.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MUTANTS
[[mutants.keep]]
module = "clock_gate"
reason = "its latch and AND make the gated clock; read by Yosys the latch turns into logic that races the flops it clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops, the scan muxes of reset flops and the top's own chains are added after synthesis, and the clock gates' test enables move to scan_en then"

# CROSSINGS
# The partitions are read through their views, which relate every ring port to core_clk as well as ring_clk
# (their ring registers run on core_clk in test_mode), so crossings at the partition pins come first. Inside a
# partition, its own list applies.
[[crossing]]
scheme = "other"
from = ["u_part*.ring_out_valid", "u_part*.ring_out_data", "u_ring_node.ring_out_valid", "u_ring_node.ring_out_data"]
to = ["u_part*.ring_in_valid", "u_part*.ring_in_data", "ring_return_valid", "ring_return_data"]
reason = "ring links between nodes, which run on ring_clk at both ends outside test_mode and on core_clk at both ends in it; the other clock of each pair comes from the partition view, and the ring port check of the own sign-off scripts shows on the partition's netlist that no path joins core_clk to a ring port in func and bist"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_part*.scan_out"]
to = ["u_part*.scan_in"]
reason = "scan chain links into the partitions, which carry data only in shift; with scan_en low a partition's scan inputs reach only scan data pins (scan chain check, partition scan inputs)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_part*.core_rst_n", "u_part*.ring_rst_n"]
reason = "each partition releases its resets through its own two-stage synchronizers, which the partition's crossing list covers"

[[crossing]]
scheme = "static"
from = ["u_part*.req_addr"]
reason = "requests fetch whole 32-byte blocks, so the low five bits of a partition's request address are tied to zero and its view gives them no clock (interface note, section Requests and responses)"

# In shift, test_mode puts the ring registers on core_clk and passes both reset pins straight to the registers, so
# the test modes' own entries come first.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets released for the whole of shift and capture"

[[crossing]]
scheme = "static"
from = ["bist_mode"]
modes = ["shift"]
reason = "bist_mode changes only while core_rst_n is asserted, and the tester holds it still during shift and capture"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["bist"]
reason = "in bist each reset is released through its own domain's two-stage synchronizer, as in func"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "each reset is released through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "bist_start enters through the BIST controller's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_reset_flag", "u_ring_node.core_reset_ack", "u_ring_node.ring_reset_flag", "u_ring_node.ring_reset_ack"]
reason = "the ring handshake's request and acknowledge and the reset flags cross through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "held in the ring domain while a request is open, and read by the core side only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_status"]
reason = "held in the core domain from the access until the acknowledge, and read by the ring side only on the synchronized acknowledge"
